lecc_top: route 3, repair margins, and the whole sign-off of record
===================================================================

The top was built again from synthesis on the views of ``lecc_chan`` route 4
(rebuilt), with the flow of route 2 and two changes: the repair aims 20% inside
the slew limit and 10% inside the capacitance limit (``SLEW_MARGIN`` and
``CAP_MARGIN`` in ``flow/lecc_top/config.mk``), after route 2's 212 slew
misses and one capacitance miss. The run took 97 minutes on 8 threads, 25 of them in the clock tree and its
repair
(``flow/orfs.sh lecc_top build/flow-top`` with ``place``,
``flow/lecc_top/report_place.tcl`` and ``finish``; the flow of commit
790e969). The whole sign-off run and the project's own checks
(``make own-checks``, ``make scan-flush``, ``make xprop``) were then run on
the final databases.

Flow
----

Placement met setup with ideal clocks (slow corner: clk_dfi +3.2 ps, clk_ctl
+52.9 ps, clk_reg +5.4 ps). The balance script set the top's clk_dfi
registers to 688.2 ps, the SRAM clock gates to 681.7 to 699.9 ps and clk_reg
to 690.6 ps against the partitions' mean register arrival of 694.8 ps; the
clk_ctl registers stood at 794.5 ps against 745.0 ps with no stage of the
script's own. The tree builder had already put 21 delay buffers
(``delaybuf_0`` to ``delaybuf_20``) ahead of that branch.

.. code-block:: text

   worst slack max -363.39       (after the tree, before repair)
   worst slack min -433.44
   final | -105.154 ps setup, 610 endpoints, u_chan4/dfi_rd_valid       (repair after the tree)
   Total  5725396  1139499  19.90%  0 / 0 / 0                           (global route)
   final | -148.400 ps setup, 851 endpoints, u_regs.u_log.store_q[9][8] (repair after global route)
   final | -41.258 ps hold, u_chan0/dfi_rd_valid; RSZ-0064; 578 hold buffers

Global route ended with no overflow (DR-5 met), as in route 2; with the
repair after it, whose hold part took 28 minutes, the stage took 32 minutes.
Detailed routing took 32 minutes with 9,377, 1,652, 1,028, 35, 4, 4 and 0 violations.
The GDS holds the partitions' layout and the SRAMs as empty cells.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 7 pins over; worst _19958_/A1 0.4388 ns (at most 0.32), hold11863/Y 0.4329 ns (at most 0.32)
   FAIL  slack        31 of 36 items passed
         fail setup/func/SS: -0.11524 ns (at least 0), u_regs.u_log.copy_full_q[7]$_DFF_P_/QN to u_regs.u_log.store_q[0][10]$_DFFE_PP_/D; 562 of 12458 endpoints miss
         fail hold/func/FF: -0.03016 ns (at least 0), dfi_rd_valid[0] to u_chan0/dfi_rd_valid; 3 of 12450 endpoints miss
         fail hold/shift/FF: -0.091459 ns (at least 0), ctl_rpl_ready[3] to u_retry3.u_seq.accept_q$_SDFF_PP0_/D; 1568 of 12434 endpoints miss
   FAIL  routing      5 of 6 items passed
         fail shorts: 8 shorts: VSS to the obstruction of u_chan0 on M2 at 56.592 4.324 um, ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 10.743 % (at most 1.5), 75.2 mV at u_chan1 (112.32, 95.397)
   FAIL  clocks       10 of 16 items passed
         fail port_skew/func/SS/clk_dfi: 0.51288 ns (at most 0.046875), u_clk_div.phase[0]$_SDFF_PP0_/CLK at 0.1508, mean 0.6637
         fail slew/func/TT: 200.87 ps (at most 60), u_retry3.u_seq.ctl_rpl_addr[4]$_DFFE_PP_/CLK; 114 of 2568 pins over

That was the first whole run, with the 50 um bump array as feed points and
no row of the top in ``runs/signoff.csv``. The run of record was made with
the new feed points and the misses in ``signoff/pending``
(``signoff run signoff/lecc_top.toml --record``, 19 minutes on 14 cores):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
   OPEN  slack        31 of 36 items passed
   OPEN  routing      5 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 29 (all): rtl/lecc_tracker.sv:69: u_chan5.u_tracker.allocate stuck at 1 in 'allocate && tail == ENTRY_W'(i)', in the logic of u_chan5.u_tracker.entry_valid
   OPEN  clocks       10 of 16 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN lecc_top (not signed off): 24 passed; open: routing, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` is open because the partition's own run is OPEN. Power is
101.0 mW at the typical corner (an estimate, SRAM view), coverage 99.6% of
lines and 99.2% of branches, mutants caught 96.7% of all and 100% of control.
The survivor, a tracker's allocate stuck at 1 in ``u_chan5``, is caught by the
partition's bench but not by the top's, which needs a test that fills a
channel's tracker from the top's ports.

The margins took the slew misses from 212 pins to 7 and cleared the
capacitance miss. The rest, with their causes:

- Setup, -115.2 ps: the log's selection from the clk_dfi copies of the event
  registers into the store on clk_reg has one clk_dfi period and needs a
  pipeline stage.
- Hold in shift, up to -91.5 ps at 1,568 endpoints: in shift the quiet
  controller inputs are budgeted from the mean clk_scan arrival, and the top's
  clk_ctl registers are clocked about 50 ps after the partitions, behind the
  tree builder's delay buffers. The flow repairs hold in func only.
- Hold in func, -30.2 ps: ``dfi_rd_valid`` into the partitions' read-valid
  pin, which enables a clock gate inside the partition.
- Slew: the two worst pins are on one net, driven by a weak hold buffer
  (``hold11863``) on a long wire; the repair of slew does not run after the
  last hold repair. Clock slew: a long-wire buffer of the repair drives a
  41 fF leaf of the clk_ctl register tree.
- Port skew: the divider's phase register ``u_clk_div.phase[0]`` is clocked
  at the root, about 0.5 ns before the mean, and heads scan chain 34, so
  ``scan_in[34]`` reaches it.
- Shorts: the VSS rail of the port buffer strip's top row (y = 4.324 um)
  overlaps each partition's M2 obstruction, which covers its whole outline.
- IR drop: with 18 feed points per net on a 50 um bump array the drop reached
  10.7%. See below.

IR drop and the feed points
---------------------------

The block routes to M7, so the SoC's grid lies above it from M8 up and
connects to the block's M7 straps where its own straps cross them. The feed
points were changed from a bump array to those crossings: one VDD and one VSS
strap of the SoC every 25 um, half a pitch apart, giving 424 points for VDD
and 417 for VSS (``scripts/feed_points.tcl``, ``PITCH=25`` in the Makefile).
A first version with the two nets' straps alternating at 25 um left VSS with
no strap within 36 um of the die's north edge, and read 1.23% on VDD and
1.69% on VSS at a clk_dfi leaf buffer there.

With the two nets' straps paired, the ir check passed
(``signoff run signoff/lecc_top.toml --only ir`` on the same database):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 396 s
         note: static, with ideal supplies: VDD at the 424 points of power.sources; VSS at the 417 points of power.sources
   Percentage drop  : 1.10 %   (VDD)
   Percentage drop  : 1.43 %   (VSS)

Both figures rest on the scaled SRAM view and are estimates. The whole
sign-off run below was made again with these sources and the pending list.

Own checks
----------

``make own-checks`` (flat timing of both netlists with their parasitics, one
mode and corner in each session, and the clock tree from the block pins):

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Fast
     - Limit
   * - flat setup, func (ps)
     - -115.2
     - +153.0
     - 0
   * - flat hold, func (ps)
     - -61.8
     - -78.7
     - 0
   * - flat hold, shift (ps)
     - -80.0
     - -85.6
     - 0
   * - insertion delay, clk_dfi (ps)
     - 856.8
     - 599.6
     - 595
   * - insertion delay, clk_ctl and clk_reg (ps)
     - 909.3, 777.7
     - 636.0, 529.6
     - 714
   * - skew within a partition (ps)
     - 76.4 to 199.7
     - 69.1 to 171.6
     - 80
   * - skew across the hierarchy (ps)
     - 261.7
     - 209.2
     - 100
   * - clk_dfi against clk_ctl at crossing flops (ps)
     - 196.6
     - 158.6
     - 100
   * - top registers from the partitions' mean (ps)
     - 165.8
     - 121.5
     - 50

The partitions' clock pins arrive over a spread of 107 ps (clk_dfi, 333.1 ps
at ``u_chan5`` to 440.6 ps at ``u_chan0``, slow) and 127 ps (clk_ctl),
earliest near the band's centre, and that spread is most of the skew within
the partitions and across the hierarchy. SLVT share 7.8% (partition), 9.6%
(top), 7.9% (design); start utilization 57.1%; channels 7.776 and 8.208 um,
all within their limits. ``runs/lecc_top_divider_alignment.rst`` is the
divider alignment table of this run.

The scan flush passed on all 36 chains (65,917 scan flops: 32 partition chains of
1,978 to 1,981 flops and 4 top chains of 635 to 638), and the four-state reset run left no control output
unknown. The self-tests of both saw their broken copies fail.

``lecc_top_route_3.png`` shows the routed top's cells and macros.
