Release 1.1: whole sign-off from a clean checkout, with the partition's repair on its routed database
=====================================================================================================

The run
-------

``make signoff`` ran once on a fresh clone of the repository, with an empty
``build/`` folder, on 10 of the machine's 15 cores (``NUM_CORES=8 taskset -c
0-9 make signoff``), from 22:57 UTC on 2026-12-25 to 02:57 UTC on 2026-12-26.
The clone was made at commit f7f8d55, which changes three things in the
partition against release 1.0 (commits dea49ce and f7f8d55):

* The implementation constraints (``LECC_TEST_PINS_FREE`` only) hold every
  controller input from ``clk_scan``'s mean, the reference of the shift mode,
  which they find from the two clocks' means and register counts, instead of
  from ``clk_ctl``'s mean. A reference on ``clk_dfi`` would also carry the
  crossing hold margin.
* They hold the PHY's read inputs (``dfi_rd_*``) 25 ps earlier
  (``LECC_READ_HOLD_MARGIN``): the top launches them from its own registers'
  mean, which it balances to the partitions' mean at the slow corner and which
  stood earlier at the fast one.
* Each free buffer of a clock stands at its flops' centre, not at the clock
  pin.

The views are written without the crossing hold margin, as the hand-off
scripts already were.

The partition's first whole sign-off in this run gave SIGNOFF FAIL, 23
passed: clock slew was met (its pending row then failed, since nothing
failed under it), but shift hold at the fast corner missed by
5.1 ps at five controller inputs (``ctl_req_addr[2]`` to
``u_request.w0_addr[2]``), with no hold buffer on those paths. The tree
stage, where the hold repair runs, had found the lead of ``clk_scan``'s mean
from the placement estimate of the tree, 7.5 ps; the routed tree put the two
clocks' means further apart, 18.6 ps of lead. The global-route stage reads
the tree stage's written constraints and so kept the 7.5 ps.

Commit 438f63c adds a repair stage on the routed partition (``make
chan-eco``, ``flow/lecc_chan/eco.tcl``, run by ``make chan-route``): it reads
the implementation constraints on the flow's routed parasitics, so the lead is
the routed one, repairs hold at the flow's 10 ps margin on the global route's
parasitics, routes every signal net again and makes the final report and GDS
again. It ran on this run's routed partition in a separate folder (copy of
the run's ``build/flow-chan``, 4 threads on the other five cores, ending
at 00:33): lead 18.6 ps, 301 endpoints under the margin, 239 hold buffers,
worst hold -14.5 ps before and +10.0 ps after on the global route's
parasitics, detailed route to no violation in 30.8 minutes. Its views were
written, and a whole sign-off of it in that folder gave SIGNOFF FAIL with
only the two pending rows of release 1.0's misses failing, as nothing failed
under them. Commit 73fc90e moves the end of both repair stages (remove the
wires, route, fill, write) into ``flow/eco_route.tcl``, with the top's
commands unchanged and a check for unrouted nets added; commit 9c067f4
removes the partition's two pending rows and the top's levels row.

At 00:33 the run's clone was brought forward to 73fc90e, while the top was
in its detailed route: every later stage of the run, the top's repair on the
routed database among them, ran on the files of 73fc90e, and the make
targets that ran later (the top's repair, the top's sign-off and the final
checks) are unchanged by it. Later it was brought forward to 9c067f4
(00:57), 9262025 (02:19) and d314de6 (02:57), which change only
``signoff/pending`` and add the layout picture; the top's whole sign-off
(01:53) read the rows of 9c067f4. At 00:57, during the top's detailed route, the
repaired partition (its database, GDS, views and abstract) was copied into
the run's ``build/flow-chan``, and at 00:57, at commit 9c067f4, its whole
sign-off was run again there with ``--record``. So the top's placement,
clock tree and global route used the partition's views from before its
repair, and every later top stage, the top's repair, its sign-off and the
final checks used the repaired partition. The repair adds only hold
buffers (239, at 301 endpoints); the partition's pins and abstract are the
same, and its views differ in the arcs of the inputs behind which buffers
went. ``make signoff``'s own exit status is
2 (see Hand-off).

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - release 1.0
     - this run, after the repair
   * - sign-off
     - PASS
     - SIGNOFF FAIL, 23 passed
     - SIGNOFF PASS, 25 passed
   * - setup, slow corner
     - 0
     - +18.0 ps
     - +30.8 ps
   * - hold, worst mode and corner
     - 0
     - -0.9 ps (shift, fast)
     - +6.5 ps (fast)
   * - clock slew, typical
     - 60 ps
     - 60.8 ps
     - 41.4 ps
   * - clock skew; port skew
     - 80 ps
     -
     - 71.2 ps; 34.6 ps
   * - cell area
     -
     - 5,398.6 um2
     - 5,425.2 um2 (67.3% of the core)
   * - power, sign-off workload (typical)
     -
     - 9.36 mW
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

The tree stage inserted 3,608 hold buffers (release 1.0: 3,531), the
global-route stage 310, the repair 239. The ``clk_ctl`` free buffer now
stands beside its one flop, at the end of its 11 balance stages, and the
clock slew there is no longer the worst.

Top
---

The top was placed from the partition's views before its repair and built
with the flow of release 1.0 (synthesis to 23:29, placement 23:38, clock-tree
stage 35 minutes to 00:13, global route 00:19, detailed route 43 minutes to
01:02). The clock-tree stage copied three clock drivers over 50 ps and left
four over, and inserted 6,155 hold buffers; global route ended with no
overflow, setup +3.0 ps and hold +14.8 ps after 169 hold buffers; detailed
route ended with no violation. From the fill stage on, the top read the
repaired partition's views. The repair on the routed database found 69 nets
over its 256 ps slew target on the routed parasitics (40 more, driven by a
partition or a port, listed) and buffered them, repaired 38 hold endpoints
(worst -18.6 ps before, +10.1 ps after on the global route's parasitics),
found no setup miss, copied three clock drivers and routed all 41,120 signal
nets again to no violation (01:50); the final report and GDS followed at
01:53.

Its whole sign-off (01:53 to 02:14, rows of commit 9c067f4) gives SIGNOFF
FAIL, 26 passed: slack failed only on release 1.0's pending row for the hold
miss at ``dfi_rd_valid``, under which nothing fails any more, and electrical
fails on slew at four pins of one net. Levels passes on the partition's
verdict. With the rows of commit 9262025 (the hold row removed, the slew miss
listed), ``signoff --only slack,electrical,levels`` gives SIGNOFF PARTIAL
with slack and levels passed and electrical open.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Figure
     - Limit
     - release 1.0
     - this run
   * - setup, slow corner
     - 0
     - +61.2 ps
     - +61.6 ps
   * - hold, fast corner, func; shift
     - 0
     - -0.6 ps at ``u_chan2/dfi_rd_valid``; +1.6 ps
     - +10.4 ps; +10.4 ps
   * - slew, slow
     - 320 ps
     - met
     - 4 pins of net ``_01627_``, up to 328.0 ps
   * - clock slew, typical
     - 60 ps
     - 35.3 ps
     - 36.5 ps
   * - routing, DRC, LVS
     - clean
     - clean
     - clean
   * - IR drop (estimate)
     - 1.5%
     - 1.46%
     - 1.26%
   * - power, sign-off workload (typical, estimate)
     -
     - 98.2 mW
     - 98.4 mW
   * - utilization of the core
     -
     - 72.9%
     - 72.8%

The slew miss: net ``_01627_`` is driven by the scan flop
``u_retry0.count_word[18]`` (``SDFHx1``, output QN) and reaches a NAND gate
80 um away and three pins beside the driver. The repair measures slew on the
parasitics of the route before it, where this net was under its 256 ps
target, and then routes every signal net again; on the new route sign-off
reads 328.0 ps at the far pin. The repair does not measure slew again after
its own route. A fix that stands on the run's reasoning is a last round that
extracts the new route, buffers each net over the target beside its driver
and routes the touched nets again; it was not part of this run.

Hold at the partitions' pins (func, fast corner): the worst is +22.4 ps at
``u_chan4/dfi_rd_data[124]``, where release 1.0 left ``dfi_rd_valid`` at
-0.6 ps and ``dfi_rd_check[15]`` at +2.9 ps. The top's worst hold, +10.4 ps,
is at an SRAM's read address (``u_retry5.u_ram0``, an estimate on the SRAM's
typical view).

The project's own checks on the final databases (``make own-checks``, slow /
fast corner), all 115 items passed:

.. list-table::
   :header-rows: 1
   :widths: 44 14 21 21

   * - Figure
     - Limit
     - release 1.0
     - this run
   * - insertion ``clk_dfi``, ``clk_ctl``, ``clk_reg``, slow
     - 595, 714, 714 ps
     - 543.3, 560.2, 569.1
     - 519.8, 549.7, 550.0
   * - skew within each partition
     - 80 ps
     - up to 63.1 / 45.9
     - up to 66.0 / 48.7
   * - skew across the hierarchy
     - 100 ps
     - 80.6 / 62.7
     - 75.1 / 67.7
   * - top registers from the partitions' mean
     - 50 ps
     - 48.1 / 35.0
     - 45.4 / 32.8
   * - SRAMs from the partitions' mean (estimates)
     - 50 ps
     - up to 16.2 / 27.1
     - up to 28.0 / 34.8
   * - crossing flops, worst pair
     - 100 ps
     - 73.3 / 46.6
     - 68.4 / 46.1
   * - partition segment ``clk_dfi``, ``clk_ctl``, slow
     - 240 ps
     - 217.1, 261.4
     - 218.2, 239.6
   * - flat func setup, hold
     - 0
     - +29.5, +23.6 / +244.2, +3.4
     - +57.1, +24.6 / +255.6, +6.2
   * - flat shift hold
     - 0
     - +23.6 / -4.3
     - +24.6 / +6.2
   * - SLVT share, partition / top
     - 35%
     - 7.3% / 8.3%
     - 7.2% / 8.5%

The partition's ``clk_ctl`` segment meets its 240 ps with 0.4 ps to spare;
nothing in this run was aimed at it, and the figure is read with the free
buffer moved and the repair's hold buffers in place, so it may move back over
the limit with another placement.

Scan flush of all 36 chains (65,915 flops), the four-state reset run and the
divider alignment simulation pass on the final netlists, and the feed points
match their generator.

Release bars
------------

``signoff run signoff/NAME.toml --release`` on the same databases:
``lecc_chan`` SIGNOFF PASS, 26 passed (rows of commit 9c067f4; the record
check compares the figures with those that the run recorded and passes);
``lecc_top`` SIGNOFF FAIL, 28 passed (rows of commit d314de6, 02:57 to
03:21), with electrical failed on the listed slew miss and every other check,
the record check and levels among them, passed. Under the release bars an
open item fails.

Hand-off
--------

``make handoff`` built the views of both levels from the run's final
databases and ``make handoff-check`` read them back, as the last two parts of
the run's final checks: 60 items pass and 12 fail, the same 12 as in
release 1.0, with figures within 0.5 ps of release 1.0's:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item (model less routed level, ps)
     - slow
     - typical
     - fast
   * - ``lecc_chan`` earliest arrivals, largest difference (limit 30)
     - 85.1
     - 60.8
     - 47.6
   * - ``lecc_top`` earliest arrivals, largest difference (limit 30)
     - 108.5
     - 77.4
     - 60.6
   * - ``lecc_top`` latest arrivals, largest difference (limit 30)
     - -53.8
     - -41.7
     - -34.7
   * - ``lecc_top`` latest arrivals, mean (limit 10)
     - -12.8
     - -11.9
     - -11.6

The integration notes explain the failing items: a single arc per output in
``write_timing_model`` serves both the latest and the earliest path, and the
models carry no derates. Because of them, the partition's first sign-off and
the top's sign-off, ``make signoff`` ended with exit status 2 at 02:57.

Against the README
------------------

Every figure of the README's target table that this run made was replaced by
the run's figure, and its run column names release 1.1. Figures that this
run did not make keep their run (throughput and latency from the bench, the
die outline). The integration notes' tables still give release 1.0's figures
and name that release; they were not regenerated for this run.

Self-tests, and what was not run
--------------------------------

After the run, on its final databases (03:22 to 03:38): ``make
scan-flush-self-test``, ``xprop-self-test``, ``alignment-self-test`` and
``own-checks-selftest`` pass, each broken input failing its check. The
partition's repair stage was run once, on this run's database; it has not
yet run inside a ``make signoff`` from the start.
