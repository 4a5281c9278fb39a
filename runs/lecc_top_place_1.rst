lecc_top: first placement
=========================

The first placement of the top was made on the first-round partition abstract
(56.592 x 216.000 um, placed view of ``lecc_chan``) with
``flow/lecc_top/config.mk`` as it stood then: a 518.400 x 259.200 um die, the
eight partitions abutting the south core edge with 8 um channels, and a 38.88 um
band above them for the 24 SRAMs, the sequencers, the clock root and the
register port. The stock steps ran from synthesis to ``3_6_place_repair_timing``
on 4 threads, and global routing was run on the repaired database with two
congestion iterations. Timing was read by ``flow/lecc_top/report_place.tcl``
with the functional constraints as signed off, placement parasitics and ideal
clocks. The logs and reports are kept in ``build/flow-top1``.

Routing
-------

Global routing ended with 123,012 gcells of overflow. The PHY pins lie on the
south die edge under the partitions, where the partitions left no rows, so
``flow/lecc_top/port_buffers.tcl`` put the 2,456 PHY port buffers at the feet of
the channels. Each PHY net then ran sideways along the die's south margin and
over the partitions' lowest rows, where the partitions leave the top no
horizontal layer. The listed gcells (the report lists the first 20,000) put
about 33,000 of the overflow in the lowest 10 um over the partitions and in the
south margin.

.. code-block:: text

   M2              844953        187966           22.25%            11 /  1 / 49353
   M3             1001022        395652           39.52%             1 /  8 / 19967
   M4              787310        197387           25.07%            12 /  0 / 38147
   M5              806019        301353           37.39%             1 /  6 / 8893
   M6              595146        214357           36.02%             8 /  0 / 6627
   M7              572667         77434           13.52%             1 /  1 / 25
   Total          4607117       1374149           29.83%            34 / 16 / 123012

A further 4,866 of horizontal overflow lay in the band, on nets such as
``u_retry1.rb_wr_data[88]`` and ``u_retry1.u_ram0.read_data[34]``. The
partition's retry pins carry data bits 0 to 63 on its west half and 64 to 127
on its east half, but the SRAM of bits 0 to 63 faced the east column and the
SRAM of bits 64 to 127 the west one, so both 128-bit buses crossed the whole
partition width under the SRAMs.

Placement and scan
------------------

A placement region for the register port and the error log at the west end of
the band made global placement diverge (``GPL-0302`` then ``GPL-0305``). The
placer counted 13,250 um2 of fixed cells in a region of 1,512 um2, which is
about the area of the channel and row-end blockages on the die. The run was
kept without the region, so ``u_regs`` was spread over the band.

Scan was left open. The flow swapped 1,909 flops of the top to scan flops, but
no chain was stitched, so every SI pin was open and ``scan_in[35:32]`` and
``scan_out[35:32]`` stayed unconnected. ``repair_design`` buffered the
shift-mode ``scan_en`` net as a chain 25 buffers deep. ``scan_mode`` had no port
buffer, since ``buffer_ports`` skips an input held by case analysis, and its
clock gate SE pins were at 845 ps of slew against 320 ps.

Timing
------

Setup missed at the slow corner in every clock. The worst paths were the
synchronized resets, which fan out from the clock root at the band centre to
the sequencers of all eight channels within one clk_dfi cycle, and the event
path from each channel's sequencer to the error log, which has one clk_dfi
cycle into a clk_reg register.

.. code-block:: text

   Startpoint: u_rst.u_sync_ctl.q$_DFF_P_
   Endpoint: u_retry7.u_seq.read_first_q$_SDFF_PP0_
                               1153.5   data arrival time
                               -268.3   slack (VIOLATED)
   Startpoint: u_retry0.event_full$_SDFFE_PP0P_
   Endpoint: u_regs.u_log.store_q[1][19]$_DFFE_PP_
                               3777.3   data arrival time
                                -83.7   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Setup WNS / TNS after detailed placement (ps)
     - Setup WNS / TNS after repair (ps)
     - Hold WNS after repair (ps)
   * - clk_dfi, slow
     - -875.6 / -89,146.7
     - -268.3 / -6,787.9
     - +45.4
   * - clk_ctl, slow
     - -842.3 / -20,099.4
     - -253.3 / -1,632.5
     - +35.9
   * - clk_reg, slow
     - -82.5 / -3,378.5
     - -83.7 / -3,432.8
     - +45.2
   * - clk_dfi, fast
     - -310.5 / -3,911.1
     - -36.6 / -84.3
     - +0.02
   * - clk_ctl, fast
     - -289.5 / -1,159.7
     - -25.1 / -37.4
     - +13.5
   * - clk_reg, fast
     - +301.5 / 0
     - +300.8 / 0
     - +15.5

The early sign-off run on this database failed in ``sdc`` only: the partition
had no ``[[macro]]`` entry, so it was taken as a typical-only view with 5%
derates, and no ``[[timing.port]]`` gave drivers, loads, the scan ports'
functional budget or the shift-mode budgets.

Not done
--------

Clock tree and detailed routing were not run. Utilization was 82% of the core
with the partitions and SRAMs counted (``Design area 107449 um^2``).
