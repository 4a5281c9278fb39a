Alkanet-LECC release 1.2
========================

Release 1.2 is commit 5797a63. One ``make signoff`` from a clean checkout of
commit 5153f05, brought forward to commit 5797a63 during the top's clock-tree
stage, built both levels from the RTL to GDS; the partition's repair on its
routed database and its slew stage were made again by 5797a63 from the run's
routed partition in a separate folder and put into the run before the top's
fill stage, and the partition's whole sign-off was run again on it. The runs
and their figures are recorded in ``runs/release_1_2.rst``; releases 1.1
(commit d314de6) and 1.0 (commit 0ea2738) in ``runs/release_1_1.rst`` and
``runs/release_1_0.rst``. **Both levels are signed off**: ``lecc_chan`` and
``lecc_top`` give SIGNOFF PASS (25 and 28 passed), also under the release
bars (``--release``, 26 and 29 passed), and ``signoff/pending`` is empty.

Changes against release 1.1
---------------------------

* A slew stage after the repair on the routed database, at both levels
  (``flow/slew_vt.tcl``): it reads the final report's extraction of the new
  route and gives the driver of each net over 304 ps a faster threshold
  voltage of the same cell, with the wiring as routed. It closes release
  1.1's slew miss at the top.
* ``make chan-eco`` and ``make top-eco`` run the final report before the slew
  stage and again after it.

Changes against release 1.0
---------------------------

Release 1.1 made these, and release 1.2 keeps them:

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
     - PASS, 28 passed
   * - setup
     - 0
     - +34.5 ps
     - +77.6 ps
   * - hold, worst mode and corner
     - 0
     - +6.7 ps (fast)
     - +6.9 ps (fast)
   * - clock slew, typical
     - 60 ps
     - 41.3 ps
     - 35.6 ps
   * - slew
     - 320 ps
     - met
     - met, worst 294.9 ps
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
   * - static IR drop
     - 1.5%
     - 0.40%
     - 1.42% (estimate)
   * - power, sign-off workload, typical
     -
     - 9.41 mW
     - 98.4 mW (estimate)
   * - insertion ``clk_dfi``, ``clk_ctl``, ``clk_reg``
     - 595, 714, 714 ps
     -
     - 531.7, 564.7, 545.2 ps
   * - skew across the hierarchy
     - 100 ps
     -
     - 79.6 ps
   * - flat timing, fast corner hold, func and shift
     - 0
     -
     - +1.4 ps, +1.4 ps

Open items
----------

No sign-off item is open (``signoff/pending`` is empty). Other items:

* The partition's ``clk_ctl`` insertion segment meets its 240 ps by 0.3 ps,
  and flat hold at the fast corner has 1.4 ps; neither was aimed at.
* Hand-off read-back: the models' earliest arrivals (a single arc per output
  serves both the latest and the earliest path) differ from the routed levels
  by more than the read-back allows, and the top's latest arrivals and their
  mean; the models carry no derates. See the integration notes.
* The link-ECC check matrix is the project's own table; the device standard's
  table is not available here.
