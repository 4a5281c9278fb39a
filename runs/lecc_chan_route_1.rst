lecc_chan: first clock tree and routing
=======================================

The partition was taken from its placed database of the ``WINDOW_DEPTH`` 64
netlist (the run of ``lecc_chan_place_2.rst``, 29,417 cells, 59.3% of the core)
through clock tree synthesis and global routing, on 6 threads, with
``flow/orfs.sh lecc_chan build/flow-chan-route cts`` and the following stages
one at a time. Detailed routing was started and stopped in its second
iteration, so the run has no final database, GDS, views or whole sign-off.
The RTL has since moved to ``WINDOW_DEPTH`` 44, so the next round starts from
that placement.

Clock tree
----------

The tree is built with ``SKIP_CTS_REPAIR_TIMING`` and repaired in
``flow/lecc_chan/post_cts.tcl``, which reads the functional constraints again
once ``::clock_tree_built`` is set, so that the port budgets count from the
mean register arrival. ``flow/lecc_chan/pre_cts.tcl`` sets the clock wire
estimate to M5. The first tree used the stock buffer choice (``BUFx24`` in
LVT) and gave a mean register arrival of 414 ps at the slow corner. Hold repair
then stopped at the stock buffer limit:

.. code-block:: text

   worst slack max -185.13
   worst slack min -371.36
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6530 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Of the 3,784 endpoints that missed hold, 357 had their worst path from
``rst_dfi_n`` or ``rst_ctl_n`` (down to -371 ps), 2,569 from registers (down
to -56 ps, the worst of them at scan inputs) and the rest from ports budgeted against the
mean arrival (down to -42 ps). The reset ports are constrained against the
ideal clock edge at the pin, so every register that they reach needs the whole
insertion delay as hold padding. The tree now uses ``BUFx12`` and ``BUFx24`` in
SLVT with clusters of up to 30 sinks within 60 um, which took the mean arrival
to 374 ps, and the repair may add buffers up to 40% of the cells:

.. code-block:: text

   worst slack max -150.65
   worst slack min -321.25
   [INFO RSZ-0032] Inserted 8248 hold buffers.
   worst slack max -28.78
   worst slack min 9.04

The remaining setup miss is the gating check at ``u_clock.u_gate_ctl.u_icg/ENA``
from ``dfi_rd_valid``. The channel gate is clocked about 100 ps from the pin,
while the input budget counts from the mean register arrival.

Global route
------------

With the stock incremental repair, global routing met no overflow, repaired
setup to -60 ps at the same gate and added 766 hold buffers. The incremental
route after that repair ran for 30 minutes and stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Global routing was run again with ``SKIP_INCREMENTAL_REPAIR=1`` on the command
line and met no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              201272         90691           45.06%             0 /  0 /  0
   M3              323108        212601           65.80%             0 /  0 /  0
   M4              244966         47560           19.41%             0 /  0 /  0
   M5              238778        127193           53.27%             0 /  0 /  0
   M6              150331          2002            1.33%             0 /  0 /  0
   Total          1158455        480047           41.44%             0 /  0 /  0

Detailed route
--------------

Detailed routing found 13,486 violations after its first iteration (21
minutes on 5 threads) and was stopped in the second, at 7,552. The hold
buffers had taken the core from 59.3% to 71.7%.

Results
-------

Timing is in the functional mode as signed off (test pins held at 0), with
parasitics estimated from placement (M5 clock wires) after the tree and from
the global routes after global routing. Arrival is from the clock pin to the
register clock pins, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Clock tree
     - Global route
   * - Cells, cell area (um2)
     - 29,417, 5,194
     - 39,118, 6,297
     - 39,118, 6,297
   * - Utilization
     - 59.3%
     - 71.7%
     - 71.7%
   * - SLVT cells
     - 7.3%
     - 8.8%
     - 8.8%
   * - Clock and hold buffers
     - none
     - 1,366 and 8,331
     - 1,366 and 8,331
   * - Setup WNS, TNS, slow
     - +107.2, 0
     - -25.5, -41.9
     - -21.1, -21.1
   * - Hold WNS, TNS, slow
     - not timed
     - +25.3, 0
     - -31.7, -2,197.8
   * - Setup WNS, fast
     - not timed
     - +201.1
     - +240.1
   * - Hold WNS, TNS, fast
     - -9.4, -10.2
     - +9.0, 0
     - -27.4, -8,480.2
   * - clk_dfi arrival min, mean, max, slow
     - ideal
     - 351, 374, 396
     - 308, 327, 370
   * - clk_ctl arrival min, mean, max, slow
     - ideal
     - 360, 373, 393
     - 253, 273, 342
   * - clk_dfi arrival mean, fast
     - ideal
     - 237
     - 204
   * - Register arrival spread, both clocks, slow
     - ideal
     - 46
     - 117
   * - Global route overflow
     - not run
     - not run
     - 0

Against the budget of 200 ps inside a partition, the mean arrival is 327 ps at
the slow corner, which puts the partition's registers about 650 ps from the
die's clock pin against the 595 ps limit for clk_dfi. Two gating levels lie on
every path: the channel gate, placed near the middle of the partition about
105 um from its clock pins, and the 145 gates from synthesis. With global-route
parasitics the clk_ctl branch comes out about 55 ps faster than clk_dfi, so the
spread of 117 ps breaks the 80 ps skew target. The clock slew limit (60 ps at
typical) was not measured.

Sign-off
--------

``signoff run`` on a run-time copy of ``signoff/lecc_chan.toml`` with
``--only lock,design,bench,coverage,mutants,size`` passed every item (bench
136.53 Gb/s, read latency 5 cycles, coverage and mutants passed with 5 listed
survivors), on the current RTL and the depth-64 synthesized netlist. An early
run on the global-routed database passed placement (taps), exceptions,
constrained and sdc, with 36,298 timed endpoints. The whole run was not made,
since there is no routed database or GDS. Its netlist checks (rtl, gatesim)
would also compare a depth-64 layout with depth-44 RTL.

Not done
--------

Detailed routing, fill, the final report, the GDS, the LEF and Liberty views
of the routed partition and the whole sign-off were not run to the end. Post-route
timing, DRC count, clock slew and IR drop are therefore unknown. The reset
budgets, the channel gate's enable timing and the insertion delay need a fix
ahead of the next tree, because the hold buffers that they cause are what
crowds detailed routing.
