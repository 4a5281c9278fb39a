Release 1.5 runs
================

Release 1.5 is laid out from the RTL of commit bf6e63e. Against release 1.4 it
adds the port ``clk_phase`` (the divided clocks' phase, timed against
``clk_dfi``) and counts each of the 24 SRAMs at 1.5 mW of macro power in the
top's sign-off. The counter-clear change of release 1.4 is part of the RTL, so
no ECO runs.

Whole run of bf6e63e
--------------------

``make signoff`` started at 02:51 UTC on 2026-12-28 in a fresh clone of commit
bf6e63e with an empty ``build/`` (``NUM_CORES=8``, ``taskset -c 0-9``). At
03:57 its ``make chan-views`` was stopped by mistake, together with a second
run of the same partition in the working copy that was being stopped. The
partition's detailed router went on to its end and wrote
``5_2_route.odb``. At 04:50 ``make signoff`` was started again in the same
clone with the same settings, and the flow went on from the fill stage. The
run is therefore not one uninterrupted run, and it can not reach the top's
sign-off within this session.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Start
     - End
   * - partition, synthesis to detailed route (stopped at 03:57)
     - 02:51
     - 04:22 (router)
   * - partition, fill to views (resumed run)
     - 04:50
     - 05:56
   * - partition sign-off
     - 05:56
     - 06:34
   * - top, placement and clock tree
     - 05:56
     - stopped at 07:50 in the clock tree stage, at the landing

The run cannot sign off the top either way. CI's early sign-off of the top on
commit 56094d3 failed ``sdc``: ``output_delay/func: clk_phase[0],
clk_phase[1]: no [[timing.port]] gives output_ns (the SDC has [0, 0.33] ns as
written at SS)``. The sign-off configuration of bf6e63e gave the new port no
budget. The next commit adds one (``clk_phase*``, 0 to 0.33 ns in ``func``, as
the PHY ports), with which ``make early-top`` passes (``sdc`` 21 of 21). The
constraints and the flow are unchanged, so the partition's figures below
stand.

Partition
~~~~~~~~~

``signoff run signoff/lecc_chan.toml --record`` on the resumed run's
databases: **SIGNOFF PASS**, 25 passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5
     - Release 1.4 (ECO)
   * - setup slack, slow corner
     - +21.9 ps
     - +26.0 ps
   * - hold slack, fast corner
     - +6.7 ps
     - +6.5 ps
   * - clock slew (typical)
     - 38.0 ps
     - 41.4 ps
   * - static IR drop
     - 0.37%
     - 0.39%
   * - power, sign-off workload (typical)
     - 9.47 mW
     - 9.42 mW
   * - cells (sign-off's count, synthesis)
     - 25,986
     - 26,039
   * - mutants caught, all and control
     - 96.7%, 100%
     - 90.0%, 100% (release 1.3)
   * - gate-level runs
     - 24 of 24
     - 24 of 24

Static IR drop of the top with each SRAM at 1.5 mW
--------------------------------------------------

Release 1.4's top read 1.42% against its 1.5% share with the SRAMs' power
taken from the workload, in which the SRAM clocks seldom run. With 1.5 mW per
SRAM the top carries about 33 mW more, all of it in the band along the north
edge. The SoC's M8 straps feed the top's M7 straps every 25 um, so the last
VDD feed row lies at y = 218.8 um, and the band's upper 19 um is fed from below
only, over M7 straps 10.8 um apart. A first estimate with OpenROAD's
``analyze_power_grid`` on the placed top gave no usable figure: it put the
SRAMs' current on M1 rails beside them and read 27.7% whatever the load. The
sign-off's own ``ir`` check needs a routed database.

Two development runs of the top, on the partition's views from placement
(``make ci-views``) and each on 5 threads beside the whole run, measure the
drop with the grid as it is and with the M7 strap pitch halved to 5.4 um,
which doubles the M7 straps and the feed points (790 for each net). At
placement, global route gave 354 and 460 overflows, none of them on M7 with
the halved pitch. The run with the grid as it is was stopped in detailed
routing to give the whole run its cores. The run with the halved pitch was
stopped at the landing, at the end of its first detailed route (8 markers
left in the fourth pass), before its sign-off, so neither grid has a drop
figure yet. The halved pitch is not in the repository.

Benches on the RTL
------------------

``signoff run signoff/lecc_top.toml --only lock,design,bench``: 16 of 16 runs
pass. In every run the top's bench compares ``clk_phase`` with its model of
``clk_ctl`` and ``clk_reg`` at each clk_dfi edge after a phase load and reports
no mismatch; the test ``reset_min`` now holds a full reset released against the
running phase, whose load moves ``clk_phase``. Release 1.4's top fails to build
against the benches, since it has no ``clk_phase``. The divider alignment
simulation, the four-state run and the scan flush have not run on release
1.5's final netlists.

Open
----

* The top's flow, its sign-off, the project's own checks and the hand-off of
  release 1.5 have not finished. Release 1.5 is not signed off.
* The top's static drop with 1.5 mW per SRAM is not yet measured, on either
  grid.
* The whole run of commit eb0ef59 or later, from a clean checkout, is still
  to be made.
