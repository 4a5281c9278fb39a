Alkanet-LECC release 1.1
========================

Release 1.1 is commit d314de6. One ``make signoff`` from a clean checkout of
commit f7f8d55, brought forward to commit 73fc90e during the top's detailed
route, built both levels from the RTL to GDS; the partition's new repair on
its routed database (``make chan-eco``, commit 438f63c) ran on that run's
partition in a separate folder and was put into the run before the top's
repair, and the partition's whole sign-off was run again on it. Release 1.0
(commit 0ea2738) is recorded in ``runs/release_1_0.rst``. The runs
and their figures are recorded in ``runs/release_1_1.rst``. The partition
``lecc_chan`` is signed off (SIGNOFF PASS, also under ``--release``); **the
top is not**: it misses the slew limit at four pins of one net, listed below.

Changes against release 1.0
---------------------------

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
     - slow, typical and fast corners, with the final trees' clock insertion;
       every figure of the top's that involves the SRAM rests on its single
       typical view and is an estimate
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
     - FAIL, 26 passed
   * - setup
     - 0
     - +30.8 ps
     - +61.6 ps
   * - hold, worst mode and corner
     - 0
     - +6.5 ps (fast)
     - +10.4 ps (fast)
   * - clock slew, typical
     - 60 ps
     - 41.4 ps
     - 36.5 ps
   * - slew
     - 320 ps
     - met
     - 4 pins over, up to 328.0 ps
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
   * - static IR drop
     - 1.5%
     - 0.39%
     - 1.26% (estimate)
   * - power, sign-off workload, typical
     -
     - 9.41 mW
     - 98.4 mW (estimate)
   * - insertion ``clk_dfi``, ``clk_ctl``, ``clk_reg``
     - 595, 714, 714 ps
     -
     - 519.8, 549.7, 550.0 ps
   * - skew across the hierarchy
     - 100 ps
     -
     - 75.1 ps
   * - flat timing, fast corner hold, func and shift
     - 0
     -
     - +6.2 ps, +6.2 ps

Open items
----------

Each stands in ``signoff/pending`` with its cause, or below.

* ``lecc_top``: slew over 320 ps at four pins of one net
  (``u_retry0.count_word[18]`` to ``_18667_/A``, up to 328.0 ps). The repair
  on the routed top measures slew before it routes every net again, and does
  not measure it after.
* The partition's ``clk_ctl`` insertion segment meets its 240 ps by 0.4 ps.
* Hand-off read-back: the models' earliest arrivals (a single arc per output
  serves both the latest and the earliest path) differ from the routed levels
  by more than the read-back allows, and the top's latest arrivals and their
  mean; the models carry no derates. See the integration notes.
* The link-ECC check matrix is the project's own table; the device standard's
  table is not available here.
