lecc_chan: first routed partition and whole sign-off
====================================================

The depth-44 partition was taken from synthesis to the GDS at commit 8ece794
with ``flow/orfs.sh lecc_chan build/flow-chan grt`` on 5 threads and
``finish`` on 8 threads, then its views were written from ``6_final`` one
corner in each session, and ``signoff run signoff/lecc_chan.toml`` was run
whole. Global route took 8.5 minutes and detailed route 63 minutes.

.. image:: lecc_chan_route_2.png
   :alt: routed partition, cells only

Causes and changes
------------------

An earlier tree on the same RTL needed 8,129 hold buffers, 11% of the area,
almost all at scan inputs fed straight from a neighbouring flop's output. The
platform bars every ``*xp*`` cell, and with it the delay cells ``HB1xp67`` to
``HB4xp67``. ``flow/lecc_chan/post_cts.tcl`` now frees them before the hold
repair. On the same placement the repair then inserted 3,338 cells for the
same slack:

.. code-block:: text

   [INFO RSZ-0032] Inserted 8129 hold buffers.     (stock cells)
   [INFO RSZ-0032] Inserted 3338 hold buffers.     (delay cells freed)

The same tree missed setup at the channel's clock gates by 61.5 ps at global
route. The gates are clocked about 100 ps from the clock pin, while the
input budgets count from the mean register arrival about 330 ps later, and
the reset and ``dfi_rd_valid`` terms of the wake enable passed five levels
of an eleven-input OR. The internal terms are now gathered on a kept net, so
that the port terms pass only the last level:

.. code-block:: text

   u_clock.u_gate_dfi.u_icg/ENA   -61.5 ps at global route (before)
   u_clock.u_gate_ctl.u_icg/ENA   -19.9 ps at global route (after)

Sign-off
--------

The whole run gave SIGNOFF FAIL, with 20 checks passed, among them slack,
corners, drc, lvs, routing, equiv, power and ir:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  electrical   6 of 13 items passed
   FAIL  clocks       11 of 13 items passed
   FAIL  rtl          4 of 5 items passed
   FAIL  gatesim      2 of 24 items passed
   ERROR record       0 of 1 items passed
   figures: synth_cells=25974 core_area_um2=8132.1 cell_area_um2=5845.1 power_mw=9.2672
            setup_slack_ns=0.02721 hold_slack_ns=0.004508 timed_endpoints=33462

The ``rtl`` and ``gatesim`` misses are one fault. Synthesis kept the wait
masks of only two of the four read queue slots (``slot_hold`` was an unpacked
array updated in a loop), so a granted read could pass a write in the window
in every gate-level run. The array is now packed, and the synthesized netlist
has all 208 mask flops. The partition has to be built again from synthesis
for this fix.

The lock-up latches were not listed as allowed latches, and clk_ctl and
clk_dfi were not declared related, so every crossing between them was
unlisted. Both are now in ``signoff/lecc_chan.toml``, and a second whole run
with ``--record`` on the same database passed 22 checks, structure and
crossings among them, and failed gatesim, rtl, clocks and electrical. The
remaining misses
are listed in ``signoff/pending``: 17 pins over the 320 ps slew limit (the
scan enable's net at the clock gates' SE pins and one placement buffer),
``scan_in[3]`` and ``scan_out[0]`` reaching logic with no port buffer, and
three register clock pins at 69.3 ps against the 60 ps clock slew limit at
the typical corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route trial (depth 64)
     - This run
   * - Cells after routing, without fill and taps
     - not finished
     - 34,814
   * - Cell area, utilization
     - 6,297 um2, 71.7%
     - 5,845 um2, 71.9%
   * - Hold buffers, tree and global route
     - 8,331
     - 748 and 718
   * - Global route overflow
     - 0
     - 0
   * - Detailed route violations
     - 7,552 (stopped)
     - 0
   * - Setup and hold slack, sign-off
     - not run
     - +27.2 ps, +4.5 ps
   * - clk_dfi, clk_ctl mean register arrival, slow
     - 327, 273 ps
     - 337.8, 327.7 ps
   * - Power, sign-off workload
     - not run
     - 9.27 mW

Against the budget of 200 ps inside a partition, the mean register arrival
of 338 ps at the slow corner is still too late for the 595 ps insertion limit
once the top's trunk is added. The top's run will give the whole figure.

Simulations of the project's own
--------------------------------

``tests/scan/flush.sh`` and ``tests/xprop/reset.sh`` were run on this
partition's ``6_final.v`` with the top's placed netlist (the top has no final
netlist yet), eight partition instances of one model:

.. code-block:: text

   chain 0: length 1981,     inverted        (chains 4c, 4c+1, 4c+2 alike in all eight partitions)
   chain 3: length 1978, not inverted        (chains 4c+3)
   chain 32: length 638, not inverted        (33, 34 alike)
   chain 35: length 635,     inverted
   scan flops on chains 65917, in the netlists 65917
   SIM scan-flush PASS
   SIM xprop PASS

Each self-test breaks a copy and must fail: a cut scan input failed chain
4c+1 in all eight partitions, and an unknown ``ctl_req_ready`` flop and a
one-cycle reset both showed an unknown control output. The four-state run
treats a change from 0 to X on a clock as an edge, so a two-cycle full reset
already passes it; it does not show that the specified minimum reset length is
needed. Both runs are zero-delay.

Not done
--------

The partition must be built again on the fixed read queue, and its scan
flush and four-state simulation rerun on it.
The project's own insertion, skew and flat timing scripts were not run on
this database.
