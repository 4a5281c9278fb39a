Alkanet-LECC release 1.4
========================

Release 1.4 is the counter-clear ECO on release 1.3. One ``make signoff``
from a clean checkout of commit fa36845 (13:40 to 20:06 UTC on 2026-12-27)
rebuilt release 1.3 from the RTL with its figures to the digit and then made
the ECO on its databases and ran each level's sign-off on it: the partition
with the ECO gives SIGNOFF PASS (27 passed; 28 under ``--release``), the top
with it SIGNOFF PASS (29 passed; 30 under ``--release``). The later commits
change only the priorities of the run's parts (commit 9bf4023, which the run
had by hand) and the documents. The run is recorded in
``runs/eco_counter_clear.rst`` (section Whole run). The project's own checks
fail two items on both releases' databases, clock slew and flat slew, which
stand as misses in ``signoff/pending`` (integration notes, known limits), and
``make signoff`` ended with exit status 2: release 1.4 is not signed off.

Changes against release 1.3
---------------------------

* An error at the clk_dfi edge that clears a channel's counters (a write to
  CNT_CE or CNT_UE) is counted after the clear: that counter holds 1 after the
  edge and the other three hold 0. Release 1.3 lost it. Ports, pins, register
  addresses, resets and every other timing are unchanged.
* The change is an ECO on release 1.3's routed databases
  (``runs/eco_counter_clear.rst``). The RTL, reference model and both
  benches' changes are ``eco/counter_clear.patch``; ``make eco-copy`` applies
  it to a copy of the repository, in which ``make chan-eco-counter-clear``
  and ``make top-eco-counter-clear`` change the released databases and
  ``signoff/lecc_chan_counter_clear.toml`` and
  ``signoff/lecc_top_counter_clear.toml`` sign them off with the locked limits
  and a [frozen] table.
* In the partition 17 cells are added and 4 removed, and no released cell
  moves. The four changed registers (bit 0 of each counter) keep their places
  and their clock gate.
* The top gains nine BUFx4f buffers beside the partitions, one after each
  partition's ``ctl_rd_grant`` output and one after ``u_chan6/ev_addr[5]``.
  The partition's characterized views show these nets' pins at the top over
  the cells' 320 ps slew limit (up to 394.0 ps at the slow corner), which
  release 1.3's ``write_timing_model`` views hid. Ten fill cells make room
  for them and no other cell moves.
* The benches gain a test (``+test=counter_clear``) that puts errors at the
  clearing edge and at the edges around it on each of the four counters, on
  two counters stepped by one burst and on saturated counters, and reads them
  back. It fails on release 1.3's RTL.
* The project's flat timing also lists every pin over its Liberty slew limit.
  It finds 19 on release 1.3 (listed in ``signoff/pending``).
* The partition's bench now checks that an idle channel's gated clocks stop,
  from its ports, which catches partition mutants 9 and 15 (a channel clock
  gate forced open).

Release 1.3's documents, RTL and flow stand as they were; the interface
specification and the specification give the behaviour of both releases.

Alkanet-LECC release 1.3
========================

Release 1.3 is commit 9516b5a. One ``make signoff`` from a clean checkout of
commit b9742f5, brought forward to commit 9516b5a at the start of the top's
clock-tree stage, built both levels from the RTL to GDS, ran each level's
sign-off and the project's checks, and built and read back the hand-off
views. The two commits differ only in the hand-off scripts and the documents, which no
earlier target reads. The run and its figures are recorded in
``runs/release_1_3.rst``; releases 1.2 (commit 5797a63), 1.1 (d314de6) and
1.0 (0ea2738) in ``runs/release_1_2.rst``, ``runs/release_1_1.rst`` and
``runs/release_1_0.rst``. ``lecc_chan`` and ``lecc_top`` give SIGNOFF PASS
(25 and 28 passed), also under the release bars (``--release``, 26 and 29
passed), and the project's checks of that commit passed. The flat slew check
and the slow-corner clock slew check that came after it fail on release 1.3's
databases (``signoff/pending``), so release 1.3 is not signed off.

Changes against release 1.2
---------------------------

* Hand-off timing views: ``write_timing_model`` still gives each view its
  pins, setup and hold arcs and clock insertion, but every clock-to-output
  arc is characterized again from the routed level at each load of its table
  (``scripts/handoff/characterize.tcl`` and ``characterize_view.py``): the
  latest arrivals in ``LEVEL_CORNER.lib``, the earliest in the new
  ``LEVEL_CORNER_min.lib``, both without derates. ``write_timing_model``'s own
  tables served the earliest arrival with the latest and stood 25 to 35 ps
  off the partition's latest.
* The read-back compares both views at 10 and 40 fF, with the parasitics read
  again at each load, to 10 ps each and 5 ps in the mean; its self-test adds
  two broken copies.
* The integration notes' tables of clock insertion, read-back and derated
  input arcs are generated from the hand-off folder (``make handoff-tables``).

The implementation flow and the constraints are those of release 1.2.

Changes against release 1.1
---------------------------

Release 1.2 made these, and release 1.3 keeps them:

* A slew stage after the repair on the routed database, at both levels
  (``flow/slew_vt.tcl``): it reads the final report's extraction of the new
  route and gives the driver of each net over 304 ps a faster threshold
  voltage of the same cell, with the wiring as routed. It closes release
  1.1's slew miss at the top.
* ``make chan-eco`` and ``make top-eco`` run the final report before the slew
  stage and again after it.

Changes against release 1.0
---------------------------

Release 1.1 made these, and releases 1.2 and 1.3 keep them:

* Partition constraints, for the implementation only: the controller inputs
  get hold repair from the shift mode's reference (``clk_scan``'s mean), and
  the PHY's read inputs 25 ps earlier than their budget, for the top's
  earlier launch at the fast corner. The signed-off and handed-off
  constraints are unchanged.
* Partition clock tree: each free buffer stands at its flops' centre.
* Partition flow: a last repair on the routed database, hold on the routed
  parasitics and every net routed again (``make chan-eco``).
* The partition's timing views are written without the implementation's
  crossing hold margin.

Views
-----

``make handoff`` writes the views of each level into ``build/handoff`` with a
manifest (file, level, corner or mode, source database, commit). None is
committed; each is rebuilt from the routed databases.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - For each of ``lecc_chan`` and ``lecc_top``
   * - GDS
     - the level's layout; the top's with the partitions and SRAMs merged
   * - abstract LEF
     - outline, pins and obstructions
   * - Liberty
     - slow, typical and fast corners, each as a view of the latest and a min
       view of the earliest clock-to-output arrivals, nominal, with the final
       trees' clock insertion; every figure of the top's that involves the
       SRAM rests on its single typical view and is an estimate
   * - Verilog
     - the final netlist
   * - SPEF
     - the extracted parasitics (one extraction for all corners)
   * - SDC
     - the functional and the shift mode, as the SoC should read them

``make handoff-check`` reads each view back (see the integration notes,
section Hand-off views, for what it compares and what it finds).

Figures of record
-----------------

All from the release run, at the slow corner unless a corner is named.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - ``lecc_chan``
     - ``lecc_top``
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS, 25 passed
     - PASS, 28 passed
   * - setup
     - 0
     - +30.8 ps
     - +79.3 ps
   * - hold, worst mode and corner
     - 0
     - +6.5 ps (fast)
     - +7.2 ps (fast)
   * - clock slew, typical
     - 60 ps
     - 41.4 ps
     - 35.6 ps
   * - slew
     - 320 ps
     - met
     - met, worst 293.5 ps
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
   * - static IR drop
     - 1.5%
     - 0.39%
     - 1.42% (estimate)
   * - power, sign-off workload, typical
     -
     - 9.41 mW
     - 98.4 mW (estimate; each SRAM at its view's power under the workload,
       not at its stated 1.5 mW)
   * - insertion ``clk_dfi``, ``clk_ctl``, ``clk_reg``
     - 595, 714, 714 ps
     -
     - 532.6, 564.6, 548.5 ps
   * - skew across the hierarchy
     - 100 ps
     -
     - 80.4 ps
   * - flat timing, fast corner hold, func and shift
     - 0
     -
     - +0.5 ps, +0.5 ps
   * - hand-off read-back, largest difference of a view
     - 10 ps
     - 2.2 ps, pass
     - 2.6 ps, pass

Open items
----------

The misses of clock slew and flat slew in ``signoff/pending`` stand against
this release. Other items:

* The partition's ``clk_ctl`` insertion segment meets its 240 ps by 0.3 ps,
  and flat hold at the fast corner has 0.5 ps. The worst flat hold path
  crosses from ``clk_dfi`` to ``clk_ctl`` inside a partition, where the top's
  two trunks take the reconvergence credit away (see the release record).
* The top is signed off with the flow's partition views, which are
  ``write_timing_model``'s own: hold from the partitions' outputs is shown by
  the flat timing, not by the top's sign-off (integration notes, section
  Read-back).
* The link-ECC check matrix is the project's own table; the device standard's
  table is not available here.
