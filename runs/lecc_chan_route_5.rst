lecc_chan: route 5, the partition's clock tree rebuilt to its budget
====================================================================

Route 4's registers saw their clock 319 ps (``clk_dfi``) and 355 ps
(``clk_ctl``) after the partition's pins on average at the slow corner, against
200 ps in the specification's budget, and the partition's skew reached 199.7 ps
inside the top. The clock-tree stage was taken apart on route 4's placement
before anything was changed (``build/an/chan_clk.tcl``, slow corner, a
register under a synthesis gate):

.. code-block:: text

   clk_dfi (in)                                  47.0
   clkbuf_0_clk_dfi/Y (BUFx24_ASAP7_75t_SL)      82.3
   clkbuf_1_0__f_clk_dfi/Y                      105.9
   u_clock.u_gate_dfi.u_icg/GCLK (ICGx2)        147.2
   delaybuf_14_clk_dfi/Y ... delaybuf_18        269.2
   clkbuf_regs_1_clk_dfi/Y ... clkbuf_leaf_15   387.1
   u_rd_fifo.read_ptr[1]$_SDFFE_PP0P_/CLK       389.4

Two tree levels stood ahead of each channel gate, the builder had grown a tree
of two or three levels under each of the 123 synthesis gates (some of 160 to
356 flops), and it delayed every other branch with up to five delay buffers to
match. The first 47 ps is the port's driving cell in the flow's constraints,
which the partition's timing views leave out.

Trials
------

Each trial ran the clock-tree stage from route 4's (later route 5's)
placement with a measuring hook in place of the repair (mean register arrival
at the slow corner with the flow's constraints, driving cell included, and
clock drivers whose sinks see more than 50 and 60 ps of slew).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trial
     - ``clk_dfi`` mean (ps)
     - ``clk_ctl`` mean (ps)
     - Drivers over 60 ps
   * - route 4 settings
     - 360.7
     - 383.3
     - not read
   * - gates of up to 32 flops drive their flops, sized ICGx4
     - 344.3 to 349.2
     - 340.1 to 352.9
     - not read
   * - channel gates at the pins, free-flop buffers, leaf gates of 20, no balance
     - 241.1
     - 233.3
     - not read
   * - the same, balanced to one target
     - 231.0
     - 232.0
     - 127 of 565
   * - leaf gates of 12 flops, ICGx5
     - 235.2
     - 239.9
     - 2 of 1,040 (113 ps at a 16-sink builder buffer)
   * - leaf gates of 16 flops, ICGx5, leaf-gate clusters of 12 within 40 um
     - 225.4
     - 233.6
     - 1 of 783
   * - the same with slew copies (route 6 settings)
     - 234.3
     - 244.1
     - 0 of 798 (2 over 50 ps)

Clusters of 30 within 50 um changed nothing, and the builder's own slew
setting (``configure_cts_characterization -max_slew``) left every figure as it
was. Two faults in the new scripts were found on the way. The first balancing
keyed registers by the timer's names, in which brackets are not escaped, and so
averaged only the registers without a bus index; it left ``clk_dfi`` 32 ps
after ``clk_ctl`` (247.1 against 214.7 ps) while reporting them equal. The
tree's cells were also pushed about by hold repair's 3,168 buffers, which
moved the balanced means by 15 ps either way; they are now held in place
after the balance.

Route 5
-------

Route 5 (``flow/orfs.sh lecc_chan build/flow-chan finish`` on 8 threads, leaf
gates of 20 flops) took 30 minutes from synthesis to GDS. After the tree the
means were 230.9 and 231.8 ps with the driving cell, 2,971 hold buffers went
in, and setup stood at +23.3 ps and hold at +9.2 ps; every register's arrival
lay between 214 and 255 ps at the slow corner. Global route ended with no
overflow (38.5%), and detailed route ended with no violation in 20.6 minutes
(74 minutes in route 4). The views, from ``6_final`` one corner a session,
give mean register arrivals from the pin of 203.8 ps (``clk_dfi``) and 201.3 ps
(``clk_ctl``) at the slow corner, 146.5 and 143.2 ps at the fast corner.

``signoff run signoff/lecc_chan.toml`` (build/signoff-chan, not recorded):
SIGNOFF FAIL, 23 passed. Shift-mode hold, route 4's miss, now passes: its
quiet inputs are budgeted from the mean ``clk_scan`` arrival, and the two
clocks now reach their registers at one insertion. Setup +18.0 ps, hold
+2.3 ps, power 8.40 mW (9.93 in route 4), gate-level runs 24 of 24, mutants
pass.

.. code-block:: text

   FAIL  clocks       11 of 13 items passed
         fail slew/func/TT: 72.793 ps (at most 60), u_wr_path.dfi_wr_data[22]$_DFFE_PP_/CLK; 24 of 7925 pins over
   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
   FAIL  slack        30 of 31 items passed
         fail pending/hold/shift/*: nothing fails under the pending row lecc_chan:slack:hold/shift/*: remove the row

The 24 slow clock pins sat behind leaf gates of 20 flops and under builder
buffers that drove 16 leaf gates across up to 50 um (150 drivers over 60 ps at
the slow corner with the routed parasitics). Route 6 splits the synthesis gates
into leaf gates of 16 flops (ICGx5), clusters leaf gates by 12 within 40 um,
and gives each clock driver whose sinks see more than 50 ps at the slow corner
a copy on the same inputs that takes the farther half of its sinks. The stitch
now also buffers a scan input that port buffering skipped, as it already did
for outputs (``scan_out[0]`` in route 4).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (slow corner)
     - route 4
     - route 5
   * - mean register arrival from the pin, ``clk_dfi`` / ``clk_ctl`` (views)
     - 319.4 / 355.1 ps
     - 203.8 / 201.3 ps
   * - register arrivals, all, with the driving cell
     - up to 199.7 ps apart inside the top
     - 214 to 255 ps
   * - hold buffers after the tree and after global route
     - 2,485 and 1,317
     - 2,971 and 790
   * - detailed route
     - 74 min
     - 20.6 min
   * - shift-mode hold at sign-off
     - -8.9 ps (fast)
     - met

Route 6
-------

Route 6 (commit cbb47b7: leaf gates of 16 flops, ICGx5, leaf-gate clusters of
12 within 40 um, slew copies, scan ports buffered) was built from global
placement in 29 minutes on 8 threads. Eight clock drivers got a copy; two were
still over 50 ps and none over 60 ps at the placement estimate. After the tree
the means were 234.2 ps (``clk_dfi``) and 244.3 ps (``clk_ctl``) with the
driving cell, setup +28.2 ps and hold +9.9 ps after repair. Global route ended
with no overflow, detailed route with no violation in 17.9 minutes. The views
give mean register arrivals from the pin of 203.6 ps (``clk_dfi``) and 220.2 ps
(``clk_ctl``) at the slow corner, 146.0 and 156.0 ps at the fast corner.

``signoff run signoff/lecc_chan.toml --record`` (build/signoff-chan, the run
of record): 25 passed. The only fail was the pending row for the port buffer
of route 4, which no longer fails and was removed, so every check of the
partition passes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route 4
     - route 6
   * - setup / hold at sign-off
     - +15.1 / -8.9 ps (shift)
     - +21.5 / +2.6 ps
   * - clock slew, worst pin (typical)
     - 51.3 ps
     - 54.9 ps
   * - static IR drop, worst rail
     - 0.38%
     - 0.39%
   * - power at the sign-off workload (typical)
     - 9.93 mW
     - 9.31 mW
   * - cell area, routed
     - 5,845 um2
     - 5,347 um2
   * - mutants, all and control
     - 90.0%, 100%
     - 90.0%, 100%

The three surviving mutants are those of route 4 (9, 14 and 15), which the
record of route 4 explains. The self-tests of the scan flush, the four-state
run and the own checks were not run again on this netlist.
