Release 1.3: whole sign-off from a clean checkout, with hand-off views characterized from the routed levels
===========================================================================================================

The change
----------

In releases 1.0 to 1.2 the hand-off read-back failed 12 items, at every
corner: the earliest arrivals of both levels' timing views (up to 85.1 ps
after the partition's, 107.6 ps after the top's at the slow corner) and the
top's latest arrivals and their mean (up to -54.7 and -13.4 ps).
``write_timing_model`` writes one clock-to-output table for the latest and
the earliest arrival. Probes on release 1.2's hand-off (OpenSTA, slow corner)
found more: the partition's tables stood 25.3 to 34.9 ps after its nominal
arrivals at 10 fF, each output pin carried the capacitance of the wire inside
(up to 27.8 fF at ``ctl_rd_grant``), which STA adds to the load, and the top's
arcs were the same with and without the constraints' derates. A second
finding concerns the comparison itself: a load set after the parasitics were
reduced is not seen (1.44 to 11.52 fF all read as the constraints' 10 fF in
one session, where sessions of their own gave 351.1 to 380.3 ps at ``busy``),
so the parasitics must be read again at each load.

Commit 9516b5a keeps ``write_timing_model``'s pins, setup and hold arcs and
clock insertion, and characterizes each clock-to-output arc again from the
routed level (``scripts/handoff/characterize.tcl``, one corner in a session,
the final database and parasitics, the functional constraints without drivers
and derates): at every load of the arc's table, the output's latest arrival
and transition go into ``LEVEL_CORNER.lib`` and its earliest into
``LEVEL_CORNER_min.lib`` (``scripts/handoff/characterize_view.py``), with the
output pins' capacitance 0. The top is characterized on the partition's
characterized views and min views. The read-back now compares both views at
10 and 40 fF, without derates and with the parasitics read again at each load,
to 10 ps each and 5 ps in the mean (was 30 and 10 at 10 fF); its self-test
adds a min view that holds the latest arrivals and a missing min view. The
integration notes' tables of clock insertion, read-back and derated input
arcs are generated from the hand-off folder (``make handoff-tables``).

Trial on release 1.2's databases: ``make handoff handoff-check
handoff-selftest`` (10:08 to 10:55 UTC, four cores) passed every read-back
item (72), with at most 2.2 ps (partition) and 2.6 ps (top) between view and
layout, and every broken copy failed its check.

The run
-------

``make signoff`` ran once on a fresh clone of the repository at commit
b9742f5, with an empty ``build/`` folder, on 11 of the machine's 15 cores
(``NUM_CORES=8 taskset -c 0-10 make signoff``), from 09:47 UTC on
2026-12-26. At 10:56, with the top at the start of its clock-tree stage, the
clone was brought forward to commit 9516b5a. Between the two commits only
``scripts/handoff/``, ``flow/handoff.mk`` and ``doc/`` differ; the flow's
targets read none of the changed lines, so every part of the run used the
files of commit 9516b5a, and the hand-off stage was the first to read the new
ones.

Partition
---------

Synthesis 09:48, placement 09:51, clock tree 09:54, detailed route 10:17, the
repair on the routed database and the slew stage (no net over 304 ps) to
10:42, views 10:45. The results repeat release 1.1's to the picosecond (the
same repair; release 1.2's partition was a second repair, see its record).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - release 1.2
     - this run
   * - sign-off
     - PASS
     - SIGNOFF PASS, 25 passed
     - SIGNOFF PASS, 25 passed
   * - setup, slow corner
     - 0
     - +34.5 ps
     - +30.8 ps
   * - hold, worst mode and corner
     - 0
     - +6.7 ps (fast)
     - +6.5 ps (fast)
   * - clock slew, typical
     - 60 ps
     - 41.3 ps
     - 41.4 ps
   * - clock skew; port skew
     - 80 ps
     - 71.1 ps; 33.6 ps
     - 71.2 ps; 34.6 ps
   * - cell area
     -
     - 5,425.2 um2
     - 5,425.2 um2 (67.3% of the core)
   * - power, sign-off workload (typical)
     -
     - 9.41 mW
     - 9.41 mW
   * - IR drop
     - 1.5%
     - 0.40%
     - 0.39%
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
   * - gate-level runs, coverage, mutants
     - 24/24, 90%, 85% / 70%
     - 24/24, 100%, 90% / 100%
     - 24/24, 100%, 90% / 100%

``signoff run signoff/lecc_chan.toml --release`` on the same partition
(11:30 to 12:05): SIGNOFF PASS, 26 passed.

Top
---

Synthesis 10:46, placement 10:55, clock-tree stage to 11:44 (4,381 hold
buffers), global route 11:52 with no overflow (setup +5.5 ps, hold +13.7 ps),
detailed route to 12:40 with no violation. The repair on the routed database
(12:42 to 13:31) buffered 75 nets over its 256 ps slew target beside their
drivers (22 more, driven by a partition or a port, listed), inserted one hold
buffer and routed every signal net again in 40.7 minutes; the slew stage
found no net over 304 ps (13:35); final report and GDS 13:39. Every stage up
to the global route gave release 1.2's figures.

Its whole sign-off with ``--record`` (13:39 to 14:05, empty
``signoff/pending``) gives **SIGNOFF PASS, 28 passed**.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Figure
     - Limit
     - release 1.2
     - this run
   * - sign-off
     - PASS
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - setup, slow corner
     - 0
     - +77.6 ps
     - +79.3 ps
   * - hold, fast corner, func; shift
     - 0
     - +6.9 ps; +6.9 ps
     - +7.2 ps; +7.2 ps
   * - slew, slow
     - 320 ps
     - met, worst 294.9 ps
     - met, worst 293.5 ps at ``u_regs.u_log.copy_class_q[15]/D``
   * - clock slew, typical
     - 60 ps
     - 35.6 ps
     - 35.6 ps
   * - routing, DRC, LVS
     - clean
     - clean
     - clean
   * - IR drop (estimate)
     - 1.5%
     - 1.42%
     - 1.42%
   * - power, sign-off workload (typical, estimate)
     -
     - 98.4 mW
     - 98.4 mW
   * - cell area; utilization of the core
     -
     - 3,514.6 um2; 72.7%
     - 3,514.0 um2; 72.7%
   * - coverage, lines and branches; mutants, all and control
     - 90%; 85%, 70%
     - 99.6%, 99.2%; 100%, 100%
     - 99.6%, 99.2%; 100%, 100%

``signoff run signoff/lecc_top.toml --release`` on the same top (14:05 to
15:10, beside the run's final checks, the record check comparing the figures
with those that the run recorded): SIGNOFF PASS, 29 passed.

The project's own checks on the final databases (``make own-checks``, slow /
fast corner), every item passed:

.. list-table::
   :header-rows: 1
   :widths: 44 14 21 21

   * - Figure
     - Limit
     - release 1.2
     - this run
   * - insertion ``clk_dfi``, ``clk_ctl``, ``clk_reg``, slow
     - 595, 714, 714 ps
     - 531.7, 564.7, 545.2
     - 532.6, 564.6, 548.5
   * - skew within each partition
     - 80 ps
     - up to 70.4 / 52.4
     - up to 71.0 / 53.8
   * - skew across the hierarchy
     - 100 ps
     - 79.6 / 73.7
     - 80.4 / 74.9
   * - top registers from the partitions' mean
     - 50 ps
     - 30.0 / 31.9
     - 33.6 / 32.5
   * - SRAMs from the partitions' mean (estimates)
     - 50 ps
     - up to 30.2 / 37.5
     - up to 30.0 / 37.4
   * - crossing flops, worst pair
     - 100 ps
     - 55.6 / 43.1
     - 57.4 / 45.0
   * - partition segment ``clk_dfi``, ``clk_ctl``, slow
     - 240 ps
     - 217.9, 239.7
     - 218.3, 239.7
   * - flat func setup, hold
     - 0
     - +62.6, +22.2 / +239.0, +1.4
     - +62.7, +22.9 / +236.9, +0.5
   * - flat shift hold
     - 0
     - +11.7 / +1.4
     - +12.8 / +0.5
   * - SLVT share, partition / top
     - 35%
     - 7.2% / 9.0%
     - 7.2% / 9.0%

Flat hold at the fast corner has 0.5 ps in both modes. The worst path was read
on release 1.2's databases (+1.4 ps there): it crosses from ``clk_dfi`` to
``clk_ctl`` inside a partition (``u_chan4/u_rd_path.r3_data[225]`` to
``ctl_rsp_rdata[225]``). At the top ``clk_ctl`` reaches the partition's
clock gate 45.5 ps after ``clk_dfi`` at the fast corner, over its own divider
gate and trunk, and the reconvergence credit covers only the clock input and
the gate before the dividers (10.1 ps). The partition's repair holds these
crossings with 25 ps more uncertainty (``LECC_CROSSING_HOLD_MARGIN``); the
paths that cross a partition's edge have +9.1 ps (func) and +8.4 ps (shift).

Scan flush of all 36 chains (65,915 flops), the four-state reset run and the
divider alignment simulation pass on the final netlists, and the feed points
match their generator.

Hand-off
--------

``make handoff`` built the views of both levels from the run's final
databases and ``make handoff-check`` read them back, as the last two parts of
the run's final checks (14:28 to 15:03). **All 72 items pass** (release 1.2:
60 passed, 12 failed). At every corner the partition's views and min views
lie within 2.2 ps of its latest and earliest arrivals (``dfi_wr_side[7]`` at
40 fF, mean 0.0 ps), the top's within 2.6 ps (``ctl_rsp_rdata[1348]`` at
40 fF, mean 0.1 ps), and the inputs' setup and hold within 0.5 ps.
``make handoff-selftest`` on the run's views (14:46 to 15:01) passes: every
broken copy fails its check, among them the min view holding the latest
arrivals (39.5 ps at ``lecc_chan`` slow) and the missing min view.

``make signoff`` ended with exit status 0 at 15:03, 5 hours and 16 minutes
after it started. The integration notes' tables of clock insertion, read-back
and the top's derated input arcs were generated from this hand-off folder
(``make handoff-tables RUN="release 1.3"``).

Against the README
------------------

Every figure of the README's target table that this run made was replaced by
the run's figure, and its run column names release 1.3. Figures that this
run did not make keep their run (throughput and latency from the bench, the
die outline). The integration notes' tables of clock insertion, read-back and
derated input arcs are generated from this run's hand-off folder.

Self-tests, and what was not run
--------------------------------

Beside the run's final checks, on its final databases (14:22 to 14:45):
``make scan-flush-self-test``, ``xprop-self-test``, ``alignment-self-test``
and ``own-checks-selftest`` pass, each broken input failing its check.

Not read: the partition's ``clk_ctl`` segment (239.7 ps against 240). The
worst flat hold path was read on release 1.2's databases, not on this run's.
