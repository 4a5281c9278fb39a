Alkanet-LECC release 1.0
========================

Release 1.0 is commit 0ea2738. One ``make signoff`` from a clean checkout of
commit a8f3496 built both levels from the RTL to GDS, ran the whole sign-off
at each level and the project's checks on the final databases; the hand-off
build and its read-back were run again at commit 0ea2738, which changes only
the hand-off scripts and the order of the final checks. The runs and their
figures are recorded in ``runs/release_1_0.rst``. **The design is
not signed off**: neither level gives SIGNOFF PASS, and the misses below are
open.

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
     - FAIL, 23 passed
     - FAIL, 23 passed
   * - setup
     - 0
     - +18.0 ps
     - +61.2 ps
   * - hold, worst mode and corner
     - 0
     - -0.9 ps (shift, fast)
     - -0.6 ps (func, fast)
   * - clock slew, typical
     - 60 ps
     - 60.8 ps
     - 35.3 ps
   * - slew, DRC, LVS, routing
     - met, clean
     - met, clean
     - met, clean
   * - static IR drop
     - 1.5%
     - 0.40%
     - 1.46% (estimate)
   * - power, sign-off workload, typical
     -
     - 9.36 mW
     - 98.2 mW (estimate)
   * - insertion ``clk_dfi``, ``clk_ctl``, ``clk_reg``
     - 595, 714, 714 ps
     -
     - 543.3, 560.2, 569.1 ps
   * - skew across the hierarchy
     - 100 ps
     -
     - 80.6 ps
   * - flat timing, fast corner hold, func and shift
     - 0
     -
     - +3.4 ps, -4.3 ps

Open items
----------

Each stands in ``signoff/pending`` with its cause.

* ``lecc_chan``: hold in shift at the fast corner, -0.9 ps at four
  controller inputs; clock slew 60.8 ps at one register on the ``clk_ctl``
  free buffer. Both came with the hold margin between the partition's clocks
  that this release added for the top's flat timing.
* ``lecc_top``: hold -0.6 ps at one ``dfi_rd_valid`` partition pin, whose
  setup and hold window is about 30 ps wide; the levels check fails on the
  partition's verdict.
* Own checks: the partition's ``clk_ctl`` insertion segment, 261.4 ps against
  240; flat hold in shift at the fast corner, -4.3 ps at seven endpoints
  behind ``dfi_rd_valid`` inputs.
* Hand-off read-back: the models' earliest arrivals (a single arc per output
  serves both the latest and the earliest path) differ from the routed levels
  by more than the read-back allows; the top's model carries no derates. See
  the integration notes.
* The link-ECC check matrix is the project's own table; the device standard's
  table is not available here.
