Clock insertion by segment, route 4 inside route 3
==================================================

The insertion delay of the last routed hierarchy (``lecc_chan`` route 4,
commit 7aeeb33, inside ``lecc_top`` route 3, commit 790e969) was split into
the segments of the Distribution section of the specification with
``scripts/clock_segments.tcl``, one session per corner in the functional mode.
The session reads the flat design as ``scripts/flat_timing.tcl`` does: the
top's netlist, eight copies of the partition's netlist, and each level's
``6_final.spef``. These parasitics come from the flow's own extraction
(OpenROAD ``extract_parasitics`` with the platform's rules file), which has a
single set, so both corners read the same parasitics and differ only in their
cell views. ``CHAN_RESULTS`` and ``TOP_RESULTS`` pointed at copies of the two
runs' results and ``MENDED_LIB_DIR`` at route 3's mended views. Arrivals are
late rising arrivals from the ``clk_dfi`` pin with the 5% derate, as in
``scripts/clock_tree.tcl``. A session took about six minutes on one thread.

Points on the clock path
------------------------

Each sink's latest clock path is walked from the sink back to the source, and
the points are picked out by pin. The root is the output of the clock mux
(``_21838_/Y``, an ``AO21x2_ASAP7_75t_SL``), found as the last cell ahead of
the divider gates that is neither a buffer nor an inverter. The divider gate
point is the ``GCLK`` of ``u_clk_div.u_gate_dfi``, ``u_gate_ctl`` or
``u_gate_reg``, and the channel gate point the ``GCLK`` of the partition's
``u_clock.u_gate_dfi`` or ``u_gate_ctl``. A partition clock pin is a
hierarchical pin and has no arrival of its own, so its arrival is taken at the
earliest of its loads inside the partition. The whole wire from the top's
driver to that load therefore counts in the trunk (15 to 20 ps on
``clk_dfi``, 31 to 99 ps on ``clk_ctl``). The divider's phase counter is left
out, as in the insertion check.

Partition sinks
---------------

There are 47,424 ``clk_dfi`` and 15,944 ``clk_ctl`` sinks in the eight
partitions. Figures are min / mean / max over the sinks in ps. The channel
gate rows cover the sinks behind the channel gate. The gate's enable logic and
the write-error sampler stand on the free branch and appear only in the
partition row.

.. list-table:: Slow corner
   :header-rows: 1

   * - Segment
     - clk_dfi
     - clk_ctl
     - Budget
     - Worst over budget
   * - pin to root
     - 88.5
     - 88.5
     - 130
     - -41.5
   * - root to divider gate
     - 92.3
     - 100.6
     - 45
     - +47.3, +55.6
   * - trunk to partition pin
     - 145.0 / 195.5 / 252.6
     - 133.5 / 206.7 / 252.9
     - 150
     - +102.6, +102.9
   * - inside the partition
     - 321.6 / 350.2 / 374.7
     - 356.8 / 398.3 / 446.0
     - 200
     - +174.7, +246.0
   * - of which pin to channel gate
     - 114.0 / 114.6 / 115.5
     - 128.5 / 135.4 / 141.3
     -
     -
   * - of which channel gate to sink
     - 207.6 / 235.5 / 259.2
     - 228.3 / 262.9 / 304.7
     -
     -
   * - total
     - 647.6 / 726.5 / 807.8
     - 679.4 / 794.2 / 888.0
     - 595, 714
     - +212.8, +174.0

.. list-table:: Fast corner
   :header-rows: 1

   * - Segment
     - clk_dfi
     - clk_ctl
     - Budget
   * - pin to root
     - 61.0
     - 61.0
     - 130
   * - root to divider gate
     - 54.6
     - 58.0
     - 45
   * - trunk to partition pin
     - 101.4 / 146.1 / 193.1
     - 101.1 / 165.2 / 209.0
     - 150
   * - inside the partition
     - 209.4 / 234.1 / 258.5
     - 233.4 / 264.0 / 308.0
     - 200
   * - of which pin to channel gate
     - 74.2 / 74.8 / 75.3
     - 81.9 / 84.9 / 87.4
     -
   * - of which channel gate to sink
     - 135.1 / 159.3 / 183.2
     - 151.6 / 179.1 / 220.7
     -
   * - total
     - 426.8 / 495.8 / 567.0
     - 453.5 / 548.3 / 636.0
     - 595, 714

.. code-block:: text

   clock root _21838_/Y (AO21x2_ASAP7_75t_SL), 88.5 ps
   u_chan0/clk_ctl driven by max_length9880/Y with 3 partition pins on its net
   CHECK segment_partition_clk_dfi_slow FAIL 374.7 200
   CHECK segment_partition_clk_ctl_slow FAIL 446.0 200
   CHECK segment_partition_clk_dfi_fast FAIL 258.5 200
   CHECK segment_partition_clk_ctl_fast FAIL 308.0 200

Top sinks
---------

The top's own sinks (1,376 on ``clk_dfi``, 250 on ``clk_ctl``, 1,003 on
``clk_reg``) share the first two segments and are then balanced to the
partitions' registers, so the segment below their divider gate stands against
the trunk and partition budgets together (350 ps). The ``clk_dfi`` figures
include the SRAM clock pins and are estimates.

.. list-table::
   :header-rows: 1

   * - Segment
     - clk_dfi
     - clk_ctl
     - clk_reg
   * - root to divider gate, slow
     - 92.3
     - 100.6
     - 82.3
   * - below the divider gate, slow
     - 488.6 / 528.8 / 675.9
     - 618.7 / 654.8 / 720.2
     - 538.0 / 578.4 / 606.9
   * - total, slow
     - 669.4 / 709.6 / 856.8
     - 807.8 / 843.9 / 909.3
     - 708.8 / 749.2 / 777.7
   * - below the divider gate, fast
     - 319.5 / 358.5 / 483.9
     - 420.4 / 452.9 / 511.5
     - 352.3 / 392.8 / 419.2
   * - total, fast
     - 435.2 / 474.1 / 599.6
     - 539.4 / 572.0 / 630.5
     - 462.7 / 503.2 / 529.6

The totals agree to the digit with the insertion delays of the route 3
record. The top's sinks follow the partitions' mean through their delay stages
(ten ahead of each of ``u_retry0``'s SRAM gates, seventeen on the
``clk_reg`` registers), so they
come down with the partitions.

Partition pins
--------------

Pin arrivals at the slow corner in ps, with the wire from the top's driver to
the first load inside.

.. list-table::
   :header-rows: 1

   * - Partition
     - clk_dfi pin
     - clk_dfi wire
     - clk_ctl pin
     - clk_ctl wire
   * - u_chan0
     - 433.4
     - 19.4
     - 440.1
     - 94.0
   * - u_chan1
     - 429.5
     - 15.5
     - 418.4
     - 72.3
   * - u_chan2
     - 381.0
     - 19.4
     - 390.1
     - 44.0
   * - u_chan3
     - 381.1
     - 19.5
     - 326.2
     - 33.6
   * - u_chan4
     - 326.2
     - 15.4
     - 322.7
     - 30.9
   * - u_chan5
     - 325.8
     - 14.9
     - 398.5
     - 55.3
   * - u_chan6
     - 367.1
     - 15.9
     - 428.7
     - 85.5
   * - u_chan7
     - 366.7
     - 15.5
     - 442.0
     - 98.9

Causes
------

The partition segment is over by the most, 175 ps on ``clk_dfi`` and 246 ps on
``clk_ctl``. Two buffer levels stand between each pin and its channel gate, so
that part alone takes 114 to 141 ps, of which the gate is 41 ps (``clk_dfi``)
and 49 ps (``clk_ctl``). Behind the ``clk_dfi`` channel gate five delay stages
(``delaybuf_14`` to ``delaybuf_18``) add 121 ps to match the ``clk_ctl``
branch, and the free branches carry 13 and 14 such stages. Below a synthesis
gate the tree builder grew up to three more levels, 109 ps below ``_42213_``
in ``u_chan0``.

The trunk runs through five buffer levels on ``clk_dfi`` and three or four on
``clk_ctl``, and even the earliest pins are reached 133 to 145 ps after the
divider gate. Each ``clk_ctl`` trunk ends in one buffer (``max_length9880``,
``max_length9881``) that drives three partition pins on one net with up to
99 ps of wire, and each ``clk_dfi`` leaf drives two pins. This gives the
farthest pins their 253 ps and spreads the pins over 108 ps (``clk_dfi``) and
119 ps (``clk_ctl``).

The root segment holds two ``BUFx24`` levels between the mux and the three
divider gates (53 ps) ahead of the gates' own 40 ps (``clk_dfi``) and 48 ps
(``clk_ctl``). The pin to the root, through one repair buffer and the mux
(32 ps), takes 88.5 ps of its 130.

Budget
------

The specification's split leaves too little to the root gates and to the
partition, and more than is needed to the pin. A divider gate alone takes
about 40 ps at the slow corner, which leaves 5 ps of the 45 for the mux's load
and the wire. Inside a partition the least tree from the pin is a short wire,
the channel gate (41 to 49 ps), two buffer levels down the 181 um partition
(about 100 ps) and a leaf gate with its wire (about 55 ps), some 215 ps with no
delay stage. The pin to the root needs about 90 ps. The earliest pins already
take 133 to 145 ps through the present trunk, and a trunk with one tap per
partition and no shared pin net is expected to reach the farthest pin in about
160 ps. A split that follows these cell delays is proposed below, with the mux
in the first segment because the root is its output. It keeps the total 45 ps
under the 595 ps of ``clk_dfi`` for the pins' spread and the difference to
sign-off parasitics. The divided clocks take the same budget, because they
must meet ``clk_dfi`` within the 100 ps skew at the crossing flops.

.. list-table::
   :header-rows: 1

   * - Segment
     - Specification (ps)
     - Measured, worst, slow (ps)
     - Proposed (ps)
   * - pin to root, with the mux
     - 130
     - 88.5
     - 100
   * - root to divider gate outputs
     - 45
     - 92.3 to 100.6
     - 60
   * - trunk along the band
     - 150
     - 252.9
     - 160
   * - inside a partition
     - 200
     - 446.0
     - 230
   * - total
     - 525
     - 888.0 (partitions), 909.3 (top)
     - 550

Self-test
---------

``tests/own_checks/selftest.sh`` was run whole on the same inputs and passed.
Its two cases for this check gave:

.. code-block:: text

   selftest segments_missing_gate: failed as it must (CHECK clock_segments_func_slow FAIL unread -)
   selftest segments_weak_buffer: failed as it must (CHECK segment_partition_clk_dfi_slow FAIL 574.5 200)
   selftest segments_weak_buffer: segment_partition_clk_dfi_slow rose from 374.7 to 574.5 ps

With the channel gate renamed the session stopped at ``channel gate of
u_chan0/clk_dfi not found``. The rename also leaves that gate's nets
unannotated, so the parasitics check failed in the same session. With the
partition's gated ``clk_dfi`` buffers weakened to ``BUFx2`` the ``clk_ctl``
figure stayed at 446.0 ps.

Open and unchecked
------------------

- The partition pin's own arrival cannot be read, so the wire from the top's
  driver to the nearest load inside is counted in the trunk, and the part of
  it inside the partition is not separated.
- Both corners rest on the flow's single extraction, not on per-corner
  parasitics.
- Only the functional mode was measured. The ``clk_scan`` branch was not.
- The proposed split is derived from the cell delays of this run, and no tree
  has yet been built to it.
- The partition segment has not yet been seen to pass, because no routed
  hierarchy meets it.
