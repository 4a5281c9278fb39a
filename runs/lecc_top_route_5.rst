lecc_top: routes 5 and 6, the top's sinks on the trunk's leaves
=================================================================

After the repair on the routed database, route 4 still missed the top's
clock targets: single registers stood up to 73.8 ps from the partitions' mean
register arrival, the skew across the hierarchy was 110.2 ps, the SRAMs of
``u_chan4`` and ``u_chan7`` stood 55.5 and 58.9 ps from it, and five leaves of
the top's register trees had 102.4 ps of clock slew at the typical corner.
Each divider gate fed one builder tree for all of the top's sinks, grown from
a buffer at the root across the whole band. Shift hold missed by 14.0 ps at
1,181 controller inputs, and func hold by 8.3 ps at six ``dfi_rd_valid``
pins, after the repair.

Routes 5 and 6 start from route 4's placement (the same RTL, constraints for
placement and partition of route 6) and differ from it from the clock-tree
stage on. Both use the flow of commit 08ae971: the partition's slew copies on
the top's trees, the tree's cells held in place before repair, and, in the
implementation constraints only, each functional input also held against the
other clocks' mean arrivals, because shift times them against ``clk_scan``'s
mean over all the top's registers, which lies up to 16 ps before
``clk_ctl``'s.

Route 5: sinks by retry unit
----------------------------

Route 5 hung each retry unit's registers and SRAM gates on a buffer beside the
trunk's leaf over its partition, and the rest on one buffer at the gate. The
clock-tree stage took 60 minutes, most of it in the balance, and left 20
clock drivers over 50 ps of slew at the slow corner (worst 144.0 ps on the
register block's tree, which still crossed the band from the gate). The
retry units' ``clk_reg`` registers do not stand over their partitions: the
placer puts them beside the register block, up to 120 um away.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Retry unit sinks of ``clk_reg``
     - stand at x (um)
   * - ``u_retry0`` (partition 0 at 30 to 89)
     - 117 to 132
   * - ``u_retry7`` (partition 7 at 409 to 461)
     - 320 to 328

Route 6: sinks by stretch of the band
-------------------------------------

Route 6 divides the band into eight stretches, one over each partition, split
midway across the channels, and hangs every top sink in a stretch on the
buffer beside that partition's leaf. ``clk_reg`` gets a trunk of its own to
the seven stretches that hold its sinks (none stands over ``u_chan7``). The
register block's 1,045 ``clk_reg`` registers are thus split over five local
trees. The clock-tree stage took 33 minutes and left one clock driver over
50 ps at the slow corner (the ``clk_reg`` divider gate, 65.8 ps, into its
trunk's first cell). Its hold repair inserted 6,779 hold buffers (1,544 in
route 5) for about the same area (+0.9%). Global route ended with no overflow
and left setup at +0.3 ps and hold at +12.1 ps. Detailed route took 58 minutes
on 7 threads and ended with one violation (an M4 end-of-line keep-out at
(219.19, 207.58) um).

The project's own checks on route 6 before the repair on the routed
database (``make own-checks``, slow corner):

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - Figure
     - Limit
     - route 4 after the repair
     - route 6
   * - insertion ``clk_dfi``, ``clk_ctl``, ``clk_reg``
     - 595, 714, 714 ps
     - 538.5, 552.2, 542.7
     - 549.3, 561.8, 581.8
   * - skew within each partition
     - 80 ps
     - 45.2 to 56.5
     - 42.8 to 51.3
   * - skew across the hierarchy
     - 100 ps
     - 110.2
     - 87.0
   * - top registers from the partitions' mean
     - 50 ps
     - 73.8
     - 56.8
   * - SRAMs from the partitions' mean (estimates)
     - 50 ps
     - up to 58.9
     - 6.7 to 15.1
   * - crossing flops, worst pair
     - 100 ps
     - 91.6
     - 81.8
   * - partition segment, latest sink ``clk_dfi``, ``clk_ctl``
     - 240 ps
     - 220.3, 262.7
     - 220.4, 262.5
   * - flat func setup, hold; shift hold
     - 0
     - +19.0, +0.6; +0.6
     - +16.7, +5.3; +5.3

The top registers' figure is now set by the ``clk_reg`` trees, whose latest
register stands at 581.8 ps. The partition segment of ``clk_ctl`` is the partition's own: its
latest register stands 262.5 ps after the partition's pin, 42 ps after its
``clk_dfi`` one.

Repair on the routed database
-----------------------------

``flow/lecc_top/eco.tcl`` was changed in four ways before these runs and
stopped on route 5 three times:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Seen
     - Cause
     - Change
   * - 1,000 SPEF nets not found (``STA-1650``), setup -21.5 ps
     - the repair read ``6_1_fill.odb``, whose trunk nets still carry the
       names that the final report changes before it writes the SPEF
     - the final report's renames are applied before the SPEF is read
   * - ``RSZ-0074``: a net's global route reaches 1 of its 10 pins
     - ``repair_design`` after the hold repair in one incremental round
     - slew and hold, setup, and slew again in three rounds
   * - 16 hold endpoints left by the hold repair (``RSZ-0064``), none
       repaired, -0.4 ps at ``u_chan0/dfi_rd_valid``
     - the ``dfi_rd_valid`` pins have about 30 ps between their setup to
       ``clk_ctl`` (the channel gate's enable) and their hold to ``clk_dfi``
     - a delay cell ahead of a short endpoint with 100 ps of setup room, and
       the next slower threshold voltage for a buffer that drives one within
       3 ps of hold
   * - ``DRT-1231`` in the detailed route: the SI pin of
       ``u_retry3.event_addr[19]`` has no access point
     - a net that the repair had not touched
     - every signal net is routed again from its global route (commit
       c5c2731)

The constraints are also read from their source in the repair, so that the
port budgets count from the register nearest the routed tree's mean arrival,
as sign-off's do; the copy written at the tree had kept the placed tree's
reference registers, which left six ``dfi_rd_valid`` pins 8.3 ps short of
hold at route 4's sign-off.

On route 6 the repair of commit 08ae971 ran to its end in 52 minutes on 7
threads: 74 buffers and 25 resized cells for slew, one hold buffer, two
``dfi_rd_valid`` drivers from LVT to RVT, two resized cells for setup, and a
detailed route that ended with the same M4 end-of-line keep-out as the main
route. Its log shows every repair on wire-load models (``EST-0027``, no
estimated parasitics), which the sign-off below exposes: the 74 buffers stand
on long nets and leave 54 pins over the slew limit. Each round now estimates
parasitics from the global route (commit 73e6364). A probe of the three
rounds on route 6's routed database, stopped before the detailed route, found
nothing to buffer on those parasitics and ended with setup +4.4 ps and hold
+7.4 ps; no full run of that version was made.

Sign-off
--------

``signoff run signoff/lecc_top.toml --record`` on route 6 after the repair
(build/signoff-top, the run of record), with the partition of route 6:
SIGNOFF FAIL, 23 passed, levels passing on the partition's SIGNOFF PASS;
DRC is clean (the trunk's M6.W.3 markers of route 4 are gone with the rule of
double spacing only), and mutants (100% / 100%) and coverage pass. Setup and hold are met in both modes at every corner (setup
+47.1 ps at SS, hold +3.8 ps at FF in func and +7.0 ps in shift), so the
shift hold of route 4 (-14.0 ps at 1,181 controller inputs) and the func hold
at ``dfi_rd_valid`` are gone. The static IR drop is 1.46% on VDD and 1.24% on
VSS (estimates; route 4 read 2.07% on VSS, at two leaf buffers of a top-sink
tree in a row segment between two SRAMs that reaches an M5 strap at one end
only). The checks that read the netlist, LVS, the gate-level runs and
coverage pass.

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 54 pins over; worst _15315_/B 0.4755 ns (at most 0.32), wire17343/Y 0.4719 ns (at most 0.32)
   OPEN  clocks       fail slew/func/TT: 93.439 ps (at most 60), u_rst.u_sync_ctl.q$_DFF_P_/CLK; 1 of 2567 pins over
   FAIL  routing      fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: _07042_ and u_retry3.u_ram2.read_data[62] at 219.187 207.588 um
   FAIL  slack        fail pending/hold/func/FF: nothing fails under the pending row lecc_top:slack:hold/func/FF: remove the row
   FAIL  ir           fail pending/drop/VSS: nothing fails under the pending row lecc_top:ir:drop/VSS: remove the row
   FAIL  drc          fail pending/rule/M6.W.3: nothing fails under the pending row lecc_top:drc:rule/M6.W.3: remove the row

The slack, IR and DRC checks fail only on route 4's pending rows, which the run
read at its start and which are now removed; the end-of-line keep-out now
has a pending row of its own. With the new rows, ``signoff run --only
routing,slack,ir`` (build/signoff-top-pending) gives slack and IR PASS and
routing OPEN. The clock slew miss is one
reset synchroniser at the east end of the stretch over ``u_chan3``, 42 um from
the builder's leaf buffer that drives it; at the clock-tree stage it stood
under the slew copies' 50 ps at the slow corner. The end-of-line keep-out lies
at an SRAM's read-data pin on M4 and survived both detailed routes.

The project's own checks on the same databases (``make own-checks``):

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Figure
     - Limit
     - route 6 after the repair (slow / fast)
   * - insertion ``clk_dfi``, ``clk_ctl``, ``clk_reg``
     - 595, 714, 714 ps
     - 549.1, 561.9, 583.2 / 389.5, 390.9, 393.6
   * - skew within each partition
     - 80 ps
     - up to 51.7 / 48.8
   * - skew across the hierarchy
     - 100 ps
     - 88.1 / 65.5
   * - top registers from the partitions' mean
     - 50 ps
     - 58.2 / 37.5
   * - SRAMs from the partitions' mean (estimates)
     - 50 ps
     - up to 15.0 / 27.8
   * - crossing flops, worst pair
     - 100 ps
     - 82.9 / 60.2
   * - partition segment ``clk_dfi``, ``clk_ctl``
     - 240 ps
     - 220.4, 262.5 / passes
   * - flat func setup, hold; shift hold
     - 0
     - +9.8, +5.2; +5.2 / +238.1, -14.7; -14.7

The fast-corner hold miss of flat timing lies inside the partitions, at
``clk_dfi`` to ``clk_ctl`` crossings such as
``u_chan0/u_rd_path.r3_data[126]`` to ``ctl_rsp_rdata[126]``, which the
partition's own sign-off meets with its two clock pins arriving together. At
the top the two trunks share no cell after the clock root's AO21, so the 5%
derates apply to about 130 ps of separate trunk on each side: the launch
``clk_dfi`` pin reads 177.4 ps early and the capture ``clk_ctl`` pin 201.7 ps
late, of which the reconvergence credit returns 10.3 ps. The partition needs
that much hold margin between its two clocks, or the trunks need common
cells nearer the partitions. Neither was done in this session.

On route 6's final netlists scan flush of all 36 chains, the four-state
reset run and the divider alignment simulation pass (``make scan-flush``,
``make xprop``, ``make alignment``), and the own checks'
self-test passes with the segment check's new limit (``make
own-checks-selftest``: the weakened clock buffers raise the partition segment
past 240 ps). ``make handoff`` builds the hand-off views from route 6 and
``make handoff-check`` reads them back: the views' arcs, the top's input
constraints against the routed top (within 0.5 ps, without derates) and the
SDC per mode pass, and 12 items fail as on earlier routes: the earliest
arrivals at both levels (up to 108.6 ps against 30 at the top, slow corner),
and the top's output arrivals (-54.1 ps against 30, slow) and their mean bias
(-13.5 ps against 10).

Route 6, second repair
----------------------

The repair was run again on route 6's database from before the first repair
(``6_1_fill.odb`` of the detailed route), with the repair script of commit
7dae56e on 4 threads: global-route parasitics in every round, and the slew
copies of the clock-tree stage made on the routed parasitics (the tree
builder's buffers only, at the same 50 ps target at the slow corner). On the
routed parasitics three leaf buffers stood over it:
``clkbuf_2_0__f_clk_ctl_u_chan3_sinks`` at 96.2 ps (the synchroniser's leaf of
route 6's clock slew miss), 69.3 ps and 61.2 ps; the placement estimate of
the clock-tree stage had read the first at 38.8 ps whichever layer the clock
wires were given (M2 to M5), so the miss comes from the routed wire, not from
the estimate's resistance.

Three placings of the copies failed before one ran through, each on a tool
message:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Copies made
     - Result
   * - in the first round, ahead of the parasitic estimate
     - ``EST-0005`` (run global_route before estimating parasitics)
   * - in a round of their own, ahead of the repair's round
     - ``RSZ-0074`` in the next round's repair (net ``_09231_`` routed to 1
       of its 10 pins), also with every other cell held while the copies
       were legalized
   * - in the first round, after the parasitic estimate
     - ``EST-0104`` (inconsistent parasitics state) in the repair
   * - in a round of their own after the repairs, every other cell held
     - ran through: copies legalized within 5.6 um, detailed route to 2
       violations

Whole-group sign-off of the result (``signoff --only
electrical,clocks,slack,routing``, against route 6's pending rows):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - first repair (wire-load models)
     - second repair
   * - clock slew, typical
     - 93.4 ps at 1 pin
     - passes
   * - slew, slow
     - 54 pins, up to 475.5 ps
     - 11 pins, up to 371.0 ps (``_13206_/Y``)
   * - hold, fast, func
     - +3.8 ps
     - -1.7 ps at 2 ``dfi_rd_valid`` pins
   * - routing
     - 1 end-of-line keep-out
     - 2, both at ``u_retry3.u_ram2`` read-data pins

The 11 slew misses are the detailed route's own, present before either
repair (the same pins, within 1 ps): the repair read them on the global
route's estimate as within its 256 ps target and left them. The repair of
commit a8f3496 therefore reads the slews on the routed parasitics first and
puts a buffer beside the driver of each net over the target. A probe of its
first round on this database found 161 such nets (40 more, driven by a
partition or a port, are listed and left), buffered them, and left no pin
over 320 ps on the global route's estimate; it was not run to a detailed
route here, since the whole sign-off run of the release carries it. The two
``dfi_rd_valid`` pins stood at 7.2 ps of setup room and 7.4 ps of hold after
the hold repair, too little for the mend, and missed hold by 1.7 ps at
sign-off. The keep-outs at ``u_retry3.u_ram2`` survived a third detailed
route.
