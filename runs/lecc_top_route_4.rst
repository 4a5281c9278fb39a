lecc_top: route 4, a designed clock trunk and the log's clk_reg copies
======================================================================

Route 3 missed the clock targets by far more than repair could recover
(insertion 856.8 ps for ``clk_dfi`` against 595, partition pins spread over
107 ps, top registers up to 165.8 ps from the partitions' mean), and setup on
the error log's store path by 115.2 ps. Route 4 rebuilds the top on the
partition of route 6 with a designed trunk from each divider gate to the eight
partition pins (``flow/lecc_top/clock_trunk.tcl``), the root at the band's
foot over the ``clk_dfi`` channel, and the log's copies of the event registers
on ``clk_reg`` (commit c93b7c9).

Clock-tree trials
-----------------

The trunk was tried at the clock-tree stage on route 3's placement, with the
root moved to where the new placement puts it, one corner a session (slow
corner, late arrival; the partition means from route 4's views):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - route 3
     - trunk
   * - partition pins ``clk_dfi`` / ``clk_ctl``
     - 363.4 to 433.1 / 355.6 to 534.9 ps
     - 298.3 to 299.6 / 299.9 to 301.2 ps
   * - divider gate output, ``clk_dfi``
     - 210.8 ps
     - 149.7 ps
   * - clock pins over 60 ps of slew
     - 250 of 3,593 (worst 482.1 ps)
     - 106 of 3,713 (worst 232.6 ps), all in the builder's top-sink trees
   * - shift hold at the fast corner
     - -103.0 ps, 1,905 endpoints
     - +8.5 ps
   * - hold buffers after the stage
     - 4,095
     - 1,818

A BUFx24 trunk of seven cells put 78 ps of slew on the 111 um arms; arm
repeaters fixed that and cost 32 ps, and BUFx12f cells with no buffer at the
pin's foot won it back. An inverter trunk was no faster. Repair of the hold
misses under the shift constraints could not be done in the flow's session:
OpenSTA refuses to replace an input delay that has a reference pin, deleting
the clocks first crashed the timer, and a second mode hit the same refusal.
With both clocks balanced, shift hold passed without it.

Failed trial runs
-----------------

A first full run on route 5's partition views stopped four times, and each
stop led to a change:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stop
     - Cause
     - Change
   * - global placement: ``can't read "::env(MACRO_ROWS_HALO_Y)"``
     - the root placement read a floorplan setting that the flow clears at
       placement
     - the partitions' halo is read from the database
   * - global route: ``GRT-0232 Routing congestion too high`` in the last
       incremental route
     - repair had put a repeater of ``busy[7]`` beside ``u_chan6``, 145 um
       under the band, so the net crossed ``u_chan6`` on M2 (84 gcells of
       overflow)
     - such cells move to the band's foot before global route
   * - clock-tree stage: ``u_clk_div.phase[0]/SI`` at -225.4 ps
     - the stitch had put the clock-root flops in mid-chain behind a lock-up
       latch on ``clk_reg``
     - the phase counter stays out of the chains
   * - global route: ``scan_out[25]`` at -85.6 ps, 1.7 ns of slew
     - the port buffer stood beside ``u_chan6``, 400 um from its port
     - output port buffers far from their ports move next to them

Route 4
-------

Route 4 (``flow/orfs.sh lecc_top build/flow-top`` on 8 threads, flow of
commit c44e264 with the RTL of c93b7c9 and the partition of route 6) placed in
8 minutes. The clock-tree stage took 3 minutes: the partitions' register mean
came to 483 ps (``clk_dfi``) and 476 ps (``clk_ctl``) at the slow corner, the
top's trees were balanced to it with 6 to 8 stages, and 1,955 hold buffers left
hold at -8.8 ps with RSZ-0064. Global route ended with no overflow (19.2%),
one repeater moved out of a channel and 33 output port buffers moved to their
ports; its repair left setup at +5.4 ps and hold at +5.7 ps. Detailed route
took 35 minutes and ended with no violation.

``signoff run signoff/lecc_top.toml --record`` (build/signoff-top, the run of
record): SIGNOFF FAIL, 14 passed. Setup is met in every mode and corner
(+23.3 ps), and so are the ports' skew, the log's store path, the shorts and
the channel overflow of route 3. Coverage 99.6% / 99.2%, mutants 100% / 100%.

.. code-block:: text

   ERROR rtl          error run: yosys exited with 1: final.v:67535: ERROR: Cannot add cell `\clk_ctl_top_sinks'
                      because a signal with the same name was already created at final.v:27441
   FAIL  parasitics   fail SS: 39 of 37883 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  grid         fail pins: 72 supply pins are on no net of their kind
   FAIL  slack        fail hold/func/FF: -0.013827 ns, u_chan0/rb_wr_data[108] to u_retry0.u_ram1.u_macro/wdata_in[44]; 142 of 12447 endpoints miss
   OPEN  electrical   fail slew/func/SS: 6 pins over; worst _12558_/Y 0.3377 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 96.22 ps (at most 60), u_retry3.u_seq.seq_entry[0]$_SDFFE_PP0P_/CLK; 5 of 2567 pins over
   FAIL  drc          fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width'

The clock trunk script named each net like the cell that drives it. The
netlist then holds a cell and a net of one name, which stopped every check
that reads the netlist with Yosys (rtl, structure, crossings, equiv, power, ir
and the gate-level runs on the final netlist) and left the SPEF's name map
without the parasitics of those 39 nets. The same nets therefore read as
having no wire in the project's own checks, whose trunk figure (79.6 ps from
the divider gates to the partition pins) is low against the clock-tree
stage's 149 ps. The trunk's 36 cells were also made after the grid's
connection of the supplies and held dont_touch, which that connection skips.
Before the final report, nets named like a cell are now renamed and the
dont_touch cells are connected (``flow/lecc_top/pre_final_report.tcl``). The
trunk's rule of double width put two M6 jogs at twice the minimum width, which
M6.W.3 forbids, so the rule now doubles the spacing only.

The hold miss lies at the SRAMs' write-data pins, whose clocks stand 60 to
100 ps after the partitions' mean, and the slew misses are left after the
repair that follows the last hold repair. A repair on the routed database
(``flow/lecc_top/eco.tcl``, ``make top-eco``) was written for them and started
on a copy of route 4; it had not ended, and was not signed off, when this
record was written. The clock slew misses are leaves of the tree builder's
top-sink trees, to which the partition's slew copies are not applied.

The project's own checks (``make own-checks``) on route 4 with route 6:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit
     - route 3 (slow)
     - route 4 (slow / fast)
   * - insertion ``clk_dfi``, ``clk_ctl``, ``clk_reg``
     - 595, 714, 714 ps
     - 856.8, 909.3, 777.7
     - 502.0, 496.7, 505.4 / 349.4, 336.4, 350.1
   * - skew within each partition
     - 80 ps
     - 76.4 to 199.7
     - 54.1 / 37.7
   * - skew across the hierarchy
     - 100 ps
     - 261.7
     - 142.1 / 115.3
   * - top registers from the partitions' mean
     - 50 ps
     - 165.8
     - 123.5 / 101.7
   * - crossing flops, worst pair
     - 100 ps
     - 196.6
     - 125.3 / 99.2
   * - partition segment, latest sink
     - 200 ps
     - 374.7 (route 4 partition)
     - 208.4 and 226.0 / 147.1 and 152.9
   * - flat func setup, hold
     - 0
     - -115.2, -78.7 (fast)
     - -51.0, -64.3 (fast)

The figures that pass through the trunk read low by the trunk's missing wire.
The remaining skew is the top's own: the tree builder grows each top-sink
tree from one buffer at the root across the whole band, and its spread does
not fit 50 ps around the partitions' mean. Scan flush of all 36 chains (65,915
flops), the four-state reset run and the divider alignment simulation pass on
the final netlists; their self-tests were not run again.

Repair on the routed database
-----------------------------

``flow/lecc_top/eco.tcl`` (``make top-eco``) ran on a copy of route 4: 80
buffers and 28 resized cells for 127 slew misses, then 572 hold buffers at
the fast corner, an incremental route that ended with no violation after 59
minutes on 4 threads, and the final report with the new hook, which renamed
the 39 trunk nets and connected the 36 trunk cells. Its sign-off
(``signoff run signoff/lecc_top.toml --record``, build/signoff-top-eco, the
run of record): SIGNOFF FAIL, 16 passed, levels passing on the partition's
SIGNOFF PASS. The checks that the netlist's names had stopped now pass their
items (structure, equiv, crossings, rtl, power, parasitics, grid, gate-level
runs); they show as failed in that run only because it read the pending rows
of route 4, since removed. LVS, routing, mutants (100% / 100%) and coverage
pass, and DRC keeps the two M6.W.3 markers of route 4. Hold at the SRAMs' write data is
met. Three misses remain or are new:

.. code-block:: text

   fail slew/func/SS: 62 pins over; worst _18011_/A1 0.4819 ns (at most 0.32)
   fail hold/func/FF: -0.008311 ns, dfi_rd_valid[0] to u_chan0/dfi_rd_valid; 6 of 12447 endpoints miss
   fail hold/shift/FF: -0.014038 ns, ctl_req_wdata[703] to u_chan2/ctl_req_wdata[191]; 1181 of 12431 endpoints miss

The stage repaired slew ahead of hold, so its hold delay cells on long nets
broke the slew limit; it now repairs hold first, in a run not yet made. With
the trunk's wire in the parasitics the partition pins are clocked later than
the route 4 figures showed, and shift hold at the partitions' quiet inputs,
which the stage does not repair, misses by 14.0 ps.

The own checks on this database at the slow corner (at the fast corner: hold
-14.2 ps in both modes, hierarchy skew 89.1 ps, top registers 63.9 ps from the
mean, insertion 377.3, 379.2 and 379.5 ps):

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Limit
     - after the repair
   * - insertion ``clk_dfi``, ``clk_ctl``, ``clk_reg``
     - 595, 714, 714 ps
     - 538.5, 552.2, 542.7
   * - flat func setup, hold; shift hold
     - 0
     - +19.0, +0.6; +0.6
   * - skew within each partition
     - 80 ps
     - 45.2
   * - crossing flops, worst pair
     - 100 ps
     - 91.6
   * - skew across the hierarchy
     - 100 ps
     - 110.2
   * - top registers from the partitions' mean
     - 50 ps
     - 73.8
   * - partition segment, latest sink, ``clk_dfi`` and ``clk_ctl``
     - 200 ps
     - 220.3 and 262.7

Scan flush (36 chains) and the four-state reset run pass on the repaired
netlists, and so does the divider alignment simulation. Static IR drop on
VSS reads 2.07% against 1.5% (estimate) at a leaf of the top-sink tree near
the north edge, against 1.43% in route 3; its cause was not analysed.
