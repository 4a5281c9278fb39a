lecc_chan: first synthesis and placement
========================================

The partition was taken from its full-size RTL (``WINDOW_DEPTH`` 64) through
synthesis, floorplan, placement and its abstract views with
``flow/lecc_chan/orfs.sh build/flow-chan place``, on 6 threads. Timing is at
the slow corner (SS, 0.63 V, 100 C) with placement parasitics, ideal clocks,
5% derates and 28 ps of setup uncertainty, read by ``flow/lecc_chan/timing.tcl``
with the functional constraints as signed off.

Synthesis
---------

Synthesis gave 45,728 cells and 6,098 um2, against the planning estimate of
26,000 cells and 3,500 um2. Of these, 8,620 are flops (all ``DFFHQNx1``) and 2
are the partition's clock gates. SLVT cells are 8,121 (18%) after synthesis and
4,884 of 44,960 (11%) after placement.

.. code-block:: text

     45728  6.1E+03 cells
      8620 2.51E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\lecc_chan': 6098.405760

Outline
-------

``flow/lecc_chan/outline.py`` sized the partition from the synthesized area
with every flop counted as its scan twin (6,727 um2), at 58% of the core, with
h = 4w - 10 um from the die at 2:1. The outline is 56.592 x 216.000 um with a
core margin of 1.08 um, and placement starts at 57.8% utilization.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - clk_dfi
     - +127.2
     - 0
     - +40.6
   * - clk_ctl
     - +107.7
     - 0
     - -8.3

The worst paths start at the reset ports, whose budget is 300 ps. The worst
path between registers of clk_dfi has 6 cells and 2 buffers:

.. code-block:: text

   Startpoint: u_clock.ctl_last$_SDFF_PP0_
   Endpoint: u_wr_path.dfi_wr_side[16]$_DFFE_PP_
           214.8   slack (MET)

The one hold miss is ``scan_in[0]`` into the first flop of chain 0, at an input
delay of 0. Hold is not repaired before the clock tree.

Scan and supplies
-----------------

Every flop became a scan flop, and four chains of 2,155 flops were stitched by
location, each with one lock-up latch from its clk_ctl flops to its clk_dfi
flops. The first placement gate found 3,392 cells on no supply net (port
buffers, repair buffers and the lock-up latches added after the grid), since
the stock flow connects supplies only in its final report. A ``global_connect``
after detailed placement cleared them.

Not done
--------

Clock tree, routing and sign-off beyond the early checks were not run. The
abstract views come from the placed database, so they carry no clock insertion
delay.
