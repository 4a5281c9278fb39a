Release 1.0: whole sign-off from a clean checkout
=================================================

The run
-------

``make signoff`` ran once on a fresh clone of the repository, with an empty
``build/`` folder, on 10 of the machine's 15 cores (``NUM_CORES=8 taskset -c
0-9 make signoff``), from 17:30 to 21:26 UTC on 2026-12-25. It builds the
partition to GDS and its views; then runs the partition's whole sign-off
beside the top's flow to GDS and the repair on the routed top; then the top's
whole sign-off beside the project's checks on the final databases: scan
flush, four-state reset run, divider alignment, feed points, the own checks,
the top's views, the hand-off views and their read-back. Both whole sign-off
runs were made with ``--record``, and their figures are in
``runs/signoff.csv``.

The clone was made at commit 3a1ceb5 and brought forward three times while
the run went on, each time before any stage that reads a changed file had
started, so that every stage ran on the files of commit a8f3496:

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - Time (UTC)
     - Commit
     - Files changed
     - Stage running
   * - 17:49
     - 7dae56e
     - ``Makefile`` (sign-off runs record their figures),
       ``flow/lecc_top/eco.tcl``, ``flow/lecc_chan/clock_slew.tcl`` (a mode
       for routed parasitics, off unless the repair sets it)
     - the partition's detailed route
   * - 18:48
     - f9795c0
     - ``Makefile`` (the views' read-back after the hand-off build)
     - the top's clock-tree stage
   * - 19:39
     - a8f3496
     - ``flow/lecc_top/eco.tcl``, ``flow/lecc_top/config.mk`` (two
       variables that only the repair reads)
     - the top's detailed route

Stage times on 8 threads: partition 32 minutes to GDS (detailed route 18.6),
its views 3; the top's clock-tree stage 45.2 minutes, global route 6.6,
detailed route 42.5, the repair on the routed database about 48 minutes, to the top's GDS at 20:44.

Partition
---------

The partition of this run differs from route 6 only by the hold margin
between its two clocks (25 ps more uncertainty between ``clk_dfi`` and
``clk_ctl`` in the implementation constraints, ``LECC_CROSSING_HOLD_MARGIN``),
which the tree stage's hold repair met with 3,531 hold buffers instead of
3,084; every figure before it is the same as route 6's. Its whole sign-off
gives SIGNOFF FAIL, 23 passed, with slack and clocks failed; with
``--release`` it gives the same verdict (24 passed: there the record check
compares the figures with those recorded and passes).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - route 6
     - release run
   * - setup, slow corner
     - 0
     - +21.5 ps
     - +18.0 ps
   * - hold, worst mode and corner
     - 0
     - +2.6 ps
     - -0.9 ps (shift, fast, 4 of 16,508 endpoints)
   * - clock slew, typical
     - 60 ps
     - 54.9 ps
     - 60.8 ps at ``u_clock.ctl_toggle``
   * - cell area
     -
     - 5,346.7 um2
     - 5,398.6 um2 (67.0% of the core)
   * - power, sign-off workload (typical)
     -
     - 9.31 mW
     - 9.36 mW
   * - IR drop, VDD and VSS
     - 1.5%
     - 0.39%
     - 0.40%, 0.39%
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
   * - gate-level runs, coverage, mutants
     - 24/24, 90%, 85% / 70%
     - pass
     - 24/24, 100% lines and branches, 90% / 100%

Both misses are new with the margin:

* Hold in shift at the fast corner, -0.9 ps at four controller inputs
  (``ctl_req_wdata[191]`` to ``u_request.w0_data[191]``). Shift times the
  controller inputs from ``clk_scan``'s mean arrival over all registers,
  239.3 ps at the slow corner, which lies 18 ps before ``clk_ctl``'s mean
  (257.3 ps) from which the implementation constraints time them; route 6's
  placement left those paths 2.6 ps of room and this one did not. The top's
  implementation constraints already hold each input against the other
  clocks' means as well; the partition's do not yet.
* Clock slew 60.8 ps against 60 at the typical corner at one pin, the
  divider-phase register ``u_clock.ctl_toggle`` on the ``clk_ctl`` free
  buffer, which stands at the clock pin and which the slew copies leave
  single, since the balance delays its branch as a whole.

The margin's purpose was the top's flat timing: the partition of this run
inside route 6's top, with both netlists and parasitics
(``scripts/flat_timing.tcl``, func mode, fast corner, run beside the release
run), gives flat hold +5.3 ps, where route 6's partition gave -14.7 ps at the
crossings; the release run's own top gives +3.4 ps (below).

Top
---

The top was placed from the release's partition views (a new placement: routes
5 and 6 had started from route 4's) and built with the flow of route 6. The
clock-tree stage left five clock drivers over 50 ps at the slow corner after
the slew copies and inserted 6,808 hold buffers; global route ended with no
overflow, setup +7.1 ps and hold +13.9 ps; detailed route ended with no
violation. The repair on the routed database found 140 nets over its 256 ps
slew target on the routed parasitics (35 more, driven by a partition or a
port, listed) and buffered them, repaired hold, setup and slew in three
rounds on the global route's parasitics, copied one clock driver
(``clkbuf_1_1__f_clk_dfi_u_chan2_sinks_regs``) and routed every signal net
again from its guides, to no violation.

Its whole sign-off gives SIGNOFF FAIL, 23 passed. Slack misses hold by 0.6 ps
at one pin; levels fails because the partition's verdict is FAIL; routing,
clocks and electrical failed only on three of route 6's pending rows, under
which nothing failed any more (the end-of-line keep-out, the clock slew and the
54 slew pins), so the rows were removed. With the new rows, ``signoff
--only slack,clocks,electrical,routing,levels`` gives SIGNOFF PARTIAL with slack and levels open and routing, clocks and
electrical passed.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Figure
     - Limit
     - route 6 after the repair
     - release run
   * - setup, slow corner
     - 0
     - +47.1 ps
     - +61.2 ps
   * - hold, fast corner, func; shift
     - 0
     - +3.8; +7.0 ps
     - -0.6 ps at ``u_chan2/dfi_rd_valid``; +1.6 ps
   * - slew, slow
     - 320 ps
     - 54 pins, up to 475.5 ps
     - met
   * - clock slew, typical
     - 60 ps
     - 93.4 ps at 1 pin
     - 35.3 ps
   * - routing, DRC, LVS
     - clean
     - 1 end-of-line keep-out
     - clean
   * - IR drop (estimate)
     - 1.5%
     - 1.46%
     - 1.46%
   * - power, sign-off workload (typical, estimate)
     -
     - 97.9 mW
     - 98.2 mW
   * - utilization of the core
     -
     -
     - 72.9%

The hold miss is at the partitions' ``dfi_rd_valid`` pins, whose window in the
partition's model is about 30 ps wide between setup (to ``clk_ctl``, through
the channel gate's enable) and hold (to ``clk_dfi``). After the repair's hold
round the pin of ``u_chan2`` had too little setup room for a slower buffer,
and the mend left it. Flat timing of both netlists meets it in func (+3.4 ps);
in shift it reads -4.3 ps at seven endpoints behind the same inputs.

The project's own checks on the final databases (``make own-checks``, slow /
fast corner):

.. list-table::
   :header-rows: 1
   :widths: 44 14 21 21

   * - Figure
     - Limit
     - route 6 after the repair
     - release run
   * - insertion ``clk_dfi``, ``clk_ctl``, ``clk_reg``, slow
     - 595, 714, 714 ps
     - 549.1, 561.9, 583.2
     - 543.3, 560.2, 569.1
   * - skew within each partition
     - 80 ps
     - up to 51.7 / 48.8
     - up to 63.1 / 45.9
   * - skew across the hierarchy
     - 100 ps
     - 88.1 / 65.5
     - 80.6 / 62.7
   * - top registers from the partitions' mean
     - 50 ps
     - 58.2 / 37.5
     - 48.1 / 35.0
   * - SRAMs from the partitions' mean (estimates)
     - 50 ps
     - up to 15.0 / 27.8
     - up to 16.2 / 27.1
   * - crossing flops, worst pair
     - 100 ps
     - 82.9 / 60.2
     - 73.3 / 46.6
   * - partition segment ``clk_dfi``, ``clk_ctl``, slow
     - 240 ps
     - 220.4, 262.5
     - 217.1, 261.4
   * - flat func setup, hold
     - 0
     - +9.8, +5.2 / +238.1, -14.7
     - +29.5, +23.6 / +244.2, +3.4
   * - flat shift hold
     - 0
     - +5.2 / -14.7
     - +23.6 / -4.3

Scan flush of all 36 chains (65,915 flops), the four-state reset run and the
divider alignment simulation pass on the final netlists, and the feed points
match their generator.

Release bars
------------

``signoff run signoff/NAME.toml --release`` on the same databases, with the
pending rows of this record: ``lecc_chan`` SIGNOFF FAIL, 24 passed (slack and
clocks failed); ``lecc_top`` SIGNOFF FAIL, 27 passed (slack and levels
failed); at both levels the record check compares the figures with those
that the run recorded and passes. Under the release bars an open item fails,
so both verdicts follow from the listed misses. The top's levels check read the partition's
``--release`` report, which was the latest.

Hand-off
--------

``make handoff`` built the views of both levels from the run's databases,
and ``make handoff-check`` read them back. In this run the read-back ran
beside the hand-off build, because ``final-checks`` passed the parent's two
job slots on to its own parts, and it read the top's views before they were
written. The first complete read-back then found the partition's functional
SDC 4.2 ps off the signed-off constraints: the script that writes it ran with
the flow's settings, which now include the hold margin between the
partition's clocks. Commit 0ea2738 leaves that margin out of the hand-off
SDC and its read-back and runs ``final-checks`` one part at a time; it
changes no file that the flow or the sign-off reads. The hand-off build and
its read-back were then run again at that commit on the same databases: 60
items pass and 12 fail, the same 12 as on route 6:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item (model less routed level, ps)
     - slow
     - typical
     - fast
   * - ``lecc_chan`` earliest arrivals, largest difference (limit 30)
     - 84.9
     - 60.8
     - 47.4
   * - ``lecc_top`` earliest arrivals, largest difference (limit 30)
     - 108.6
     - 77.8
     - 60.9
   * - ``lecc_top`` latest arrivals, largest difference (limit 30)
     - -53.7
     - -41.6
     - -34.7
   * - ``lecc_top`` latest arrivals, mean (limit 10)
     - -13.3
     - -12.4
     - -12.1

The outlines and pins of both abstracts, the partition in the top, every
model's pins, clock insertion and arcs, the partitions' views in the top,
the inputs' setup and hold against the routed levels (within 0.5 ps without
derates) and the SDC of each mode pass. The integration notes explain the
failing items; the models carry no derates.

Against the README
------------------

Every figure of the README's target table that this run made was replaced by
the run's figure, and its run column names release 1.0. Route 6's figures
that differ: partition setup +21.5 to +18.0 ps and hold +2.6 to -0.9 ps, its
clock slew 54.9 to 60.8 ps; top setup +47.1 to +61.2 ps, hold +3.8 to -0.6 ps,
slew misses and the clock slew and routing misses gone, insertion 583.2 to
569.1 ps (``clk_reg``), top registers 58.2 to 48.1 ps from the partitions'
mean, flat fast hold -14.7 to +3.4 ps in func. Figures that this run did not
make keep their run (throughput and latency from the bench, the die outline).

Self-tests
----------

After the run, on its final databases: ``make scan-flush-self-test``, ``make
xprop-self-test`` and ``make own-checks-selftest`` pass (each broken input
fails its check). ``make alignment-self-test`` first failed on the run's
netlist: it broke the phase register ``u_clk_div.phase[0]`` only where it was
a scan flop, and since the clock-root registers left the scan chains that
register is a plain flop. The test now finds it as either; it then passes,
with the tied and the unloaded phase each failing the alignment simulation.
It had not been run on route 6.
