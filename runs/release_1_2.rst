Release 1.2: whole sign-off from a clean checkout, with a slew stage on the final route at both levels
======================================================================================================

The change
----------

Release 1.1's top missed the slew limit at four pins of one net (328.0 ps
against 320 at ``_18667_/A``): its repair on the routed database measures
slew on the route before it and then routes every signal net again, and the
net came out slower on the new route. Commit e4eea00 adds a stage after that
repair at both levels (``flow/slew_vt.tcl``, run by ``make chan-eco`` and
``make top-eco``). It reads the flow's extraction of the new route, finds every
net with a standard cell's pin over 304 ps (the 320 ps limit less 5%,
``LECC_ROUTED_SLEW_MARGIN``), and gives its driver the next faster threshold
voltage of the same cell (R to L, L to SL, at most two steps). The flavours
share one layout and one set of pins, so the wiring stays as routed. A swap
that would take the hold slack through the driver under 10 ps
(``LECC_SLEW_VT_HOLD_GUARD``), and under what it was, is undone. Nets driven by
a partition or a port are listed and left; a partition's view gives its pins
no slew limit, and the SRAM's pins have their own, so the stage reads only the
standard cells' pins.

Trial on release 1.1's top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage ran on a copy of release 1.1's routed top (04:03 to 04:10, 4
threads), followed by the flow's final report and ``signoff run
signoff/lecc_top.toml --only slack,electrical``:

.. code-block:: text

   [INFO FLW-0740] 2 nets over 304.0 ps of slew on the extracted route
   [INFO FLW-0744] _01627_: 328.0 ps, u_retry0.count_word\[18\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL: 284.5 ps, hold through it 63.4 to 54.0 ps
   [WARNING FLW-0741] u_retry4.seq_stage_addr\[3\]: 316.5 ps, driven by a port or a partition, left as it is
   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed

Setup (+61.6 ps) and hold (+10.4 ps) were as before. The first version of the
stage ran its own extraction (``extract_parasitics``) and wrote the database
after it; the trial's partial sign-off did not check routing, so that was not
seen there. In the partition of this run's first pass it was: extraction drops
the detailed router's patches, and the partition written after it failed
sign-off's routing (270 M2 corner-spacing and 6,001 M2 minimum-area misses),
DRC and LVS (``gds/wires``: 7 wires missing from the GDS). Commit 5797a63
makes the stage read the flow's final report's extraction instead (``make
chan-eco`` and ``make top-eco`` run the final report before and after it);
the final report writes its database before it extracts.

A reading from the trial: the first version measured every pin of a net, and
found ``slew_mend_net_6716781`` at 520.6 ps at ``u_chan7/scan_mode`` (a
partition pin, no limit in its view). After a swap, ``report_worst_slack``
read -974.2 ps where ``report_checks`` gave the worst path at -2.5 ps, so the
stage reports paths with ``report_checks``.

The run
-------

``make signoff`` ran once on a fresh clone of the repository at commit
5153f05, with an empty ``build/`` folder, on 11 of the machine's 15 cores
(``NUM_CORES=8 taskset -c 0-10 make signoff``), from 04:03 UTC on
2026-12-26. Commit 5153f05 is e4eea00 with the top's slew row removed from
``signoff/pending``.

The partition went through the flow, its repair on the routed database and
the first version of the slew stage (no net over 304 ps, no swap) and wrote
its views by about 04:57. Its whole sign-off in the run gave SIGNOFF FAIL, 22
passed, failing routing, DRC and LVS as above, with setup +30.8 ps and hold
+6.5 ps. At 05:34, with the top in its clock-tree stage, the clone was brought
forward to commit 5797a63; the make targets that ran after that (the top's
repair and slew stage, the top's sign-off and the final checks) ran on its
files. The partition's repair was made again from its routed database
in a separate folder (copy of the run's ``build/flow-chan``, ``make chan-eco``
and ``make chan-views-only`` of 5797a63, 8 threads on 6 cores, 05:34 to
06:03): 304 hold endpoints, 239 hold buffers, detailed route to no violation,
no net over 304 ps. At 06:14, during the top's detailed route, it was copied
into the run's ``build/flow-chan``, and its whole sign-off was run again there
with ``--record`` (06:14 to 06:44).

The second repair is not the same as the first: the hold repair chose other
nets for a few buffers, so the netlist, the parasitics and the views differ.
The partition's mean ``clk_dfi`` register arrival in the views moved by
+0.34 ps (slow) and +0.25 ps (fast); the abstract is the same. So the
top's placement, clock tree, global route and detailed route used the views of
the first repair, and its fill, final report, repair, slew stage, sign-off and
the final checks used the partition that was signed off.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - release 1.1
     - this run
   * - sign-off
     - PASS
     - SIGNOFF PASS, 25 passed
     - SIGNOFF PASS, 25 passed
   * - setup, slow corner
     - 0
     - +30.8 ps
     - +34.5 ps
   * - hold, worst mode and corner
     - 0
     - +6.5 ps (fast)
     - +6.7 ps (fast)
   * - clock slew, typical
     - 60 ps
     - 41.4 ps
     - 41.3 ps
   * - clock skew; port skew
     - 80 ps
     - 71.2 ps; 34.6 ps
     - 71.1 ps; 33.6 ps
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
     - 0.39%
     - 0.40%
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
   * - gate-level runs, coverage, mutants
     - 24/24, 90%, 85% / 70%
     - 24/24, 100%, 90% / 100%
     - 24/24, 100%, 90% / 100%

``signoff run signoff/lecc_chan.toml --release`` on the same partition
(06:50 to 07:20): SIGNOFF PASS, 26 passed.

Top
---

The top was built with the flow of release 1.1 (synthesis 04:58, placement
05:09, clock-tree stage to 05:54, global route 06:00, detailed route 42
minutes to 06:42) on the views of the partition's first repair. The
clock-tree stage copied three clock drivers over 50 ps and left four over,
and inserted 4,381 hold buffers; global route ended with no overflow, setup
+5.5 ps and hold +13.7 ps after 209 hold buffers; detailed route ended with no
violation. From the fill stage on (06:43) the top read the signed-off
partition's views and GDS. The repair on the routed database (06:47 to 07:35)
read setup +13.4 ps and hold +6.9 ps on the routed parasitics with the
implementation constraints, buffered 79 nets over its 256 ps slew target
beside their drivers (15 more, driven by a partition or a port, listed),
repaired one hold endpoint, found no setup miss, copied two clock drivers and
routed all 39,940 signal nets again to no violation in 43.9 minutes. The
slew stage of commit 5797a63 then read the final report's extraction and
found no net over 304 ps, so it changed nothing (07:40); the final report and
GDS followed at 07:43.

Its whole sign-off with ``--record`` (07:43 to 08:09, empty
``signoff/pending``) gives **SIGNOFF PASS, 28 passed**.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Figure
     - Limit
     - release 1.1
     - this run
   * - sign-off
     - PASS
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF PASS, 28 passed
   * - setup, slow corner
     - 0
     - +61.6 ps
     - +77.6 ps
   * - hold, fast corner, func; shift
     - 0
     - +10.4 ps; +10.4 ps
     - +6.9 ps; +6.9 ps
   * - slew, slow
     - 320 ps
     - 4 pins of net ``_01627_``, up to 328.0 ps
     - met, worst 294.9 ps at ``u_regs.u_log.copy_class_q[15]/D``
   * - clock slew, typical
     - 60 ps
     - 36.5 ps
     - 35.6 ps
   * - routing, DRC, LVS
     - clean
     - clean
     - clean
   * - IR drop (estimate)
     - 1.5%
     - 1.26%
     - 1.42%
   * - power, sign-off workload (typical, estimate)
     -
     - 98.4 mW
     - 98.4 mW
   * - cell area; utilization of the core
     -
     - 3,700.2 um2; 72.8%
     - 3,514.6 um2; 72.7%
   * - coverage, lines and branches; mutants, all and control
     - 90%; 85%, 70%
     - 99.6%, 99.2%; 100%, 100%
     - 99.6%, 99.2%; 100%, 100%

The top's worst hold, +6.9 ps in both modes, is between two registers of the
retry unit of channel 1 on ``clk_ctl`` (``u_retry1.u_seq.ctl_rpl_addr[1]`` to
``ctl_rpl_addr[4]``).

The project's own checks on the final databases (``make own-checks``, slow /
fast corner), every item passed:

.. list-table::
   :header-rows: 1
   :widths: 44 14 21 21

   * - Figure
     - Limit
     - release 1.1
     - this run
   * - insertion ``clk_dfi``, ``clk_ctl``, ``clk_reg``, slow
     - 595, 714, 714 ps
     - 519.8, 549.7, 550.0
     - 531.7, 564.7, 545.2
   * - skew within each partition
     - 80 ps
     - up to 66.0 / 48.7
     - up to 70.4 / 52.4
   * - skew across the hierarchy
     - 100 ps
     - 75.1 / 67.7
     - 79.6 / 73.7
   * - top registers from the partitions' mean
     - 50 ps
     - 45.4 / 32.8
     - 30.0 / 31.9
   * - SRAMs from the partitions' mean (estimates)
     - 50 ps
     - up to 28.0 / 34.8
     - up to 30.2 / 37.5
   * - crossing flops, worst pair
     - 100 ps
     - 68.4 / 46.1
     - 55.6 / 43.1
   * - partition segment ``clk_dfi``, ``clk_ctl``, slow
     - 240 ps
     - 218.2, 239.6
     - 217.9, 239.7
   * - flat func setup, hold
     - 0
     - +57.1, +24.6 / +255.6, +6.2
     - +62.6, +22.2 / +239.0, +1.4
   * - flat shift hold
     - 0
     - +24.6 / +6.2
     - +11.7 / +1.4
   * - SLVT share, partition / top
     - 35%
     - 7.2% / 8.5%
     - 7.2% / 9.0%

The partition's ``clk_ctl`` segment meets its 240 ps with 0.3 ps to spare, and
flat hold at the fast corner with 1.4 ps in both modes; neither was aimed at
in this run. That worst flat hold path does not cross a partition's edge: the
paths that do have +9.7 ps (func) and +7.3 ps (shift) at the fast corner
(``hold_boundary_wns``). The path itself was not read for this record.

Scan flush of all 36 chains (65,915 flops), the four-state reset run and the
divider alignment simulation pass on the final netlists, and the feed points
match their generator.

Release bars
------------

``signoff run signoff/NAME.toml --release`` on the same databases, with the
rows of commit 5797a63 (none): ``lecc_chan`` SIGNOFF PASS, 26 passed (06:50
to 07:20); ``lecc_top`` SIGNOFF PASS, 29 passed (08:09 to 09:11, the record check
comparing the figures with those that the run recorded).

Hand-off
--------

``make handoff`` built the views of both levels from the run's final
databases and ``make handoff-check`` read them back, as the last two parts of
the run's final checks (to 08:52): 60 items pass and 12 fail, the same 12 as
in releases 1.0 and 1.1, with figures within 1 ps of release 1.1's:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item (model less routed level, ps)
     - slow
     - typical
     - fast
   * - ``lecc_chan`` earliest arrivals, largest difference (limit 30)
     - 85.1
     - 60.6
     - 47.5
   * - ``lecc_top`` earliest arrivals, largest difference (limit 30)
     - 107.6
     - 76.6
     - 61.0
   * - ``lecc_top`` latest arrivals, largest difference (limit 30)
     - -54.7
     - -42.6
     - -35.7
   * - ``lecc_top`` latest arrivals, mean (limit 10)
     - -13.4
     - -12.5
     - -12.2

The integration notes explain the failing items: a single arc per output in
``write_timing_model`` serves both the latest and the earliest path, and the
models carry no derates. Because of them and of the partition's first
sign-off in the run, ``make signoff`` ended with exit status 2 at 08:52.

Against the README
------------------

Every figure of the README's target table that this run made was replaced by
the run's figure, and its run column names release 1.2. Figures that this
run did not make keep their run (throughput and latency from the bench, the
die outline). In the integration notes the read-back table and the IR drop
figures are this run's; the tables of clock insertion in the models and of
the top's arcs with derates still give release 1.0's figures and name that
release; they were not regenerated for this run.

Self-tests, and what was not run
--------------------------------

After the run, on its final databases (08:53 to 09:14): ``make
scan-flush-self-test``, ``xprop-self-test``, ``alignment-self-test`` and
``own-checks-selftest`` pass, each broken input failing its check.

Not run: a ``make signoff`` of commit 5797a63 from the start. The partition's
repair and slew stage of 5797a63 ran outside the run on its routed partition
and were copied in, and the top's stages up to its detailed route used the
views of the partition's first repair (see The run). The worst flat hold path
at the fast corner (+1.4 ps) was not read.
