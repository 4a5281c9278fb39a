lecc_top: port buffer strip, SRAM order, register port and scan
===============================================================

The second placement of the top was made on the second-round partition
abstract (49.248 x 190.080 um, placed view of ``lecc_chan``) and the RTL at
commit 7a5e70d (``WINDOW_DEPTH`` 44, per-channel reset, phase, WLAT and event
registers in ``lecc_retry``). It ran with
``NUM_CORES=8 flow/orfs.sh lecc_top build/flow-top place`` and the stock
``3_6_place_repair_timing`` step. Timing was read by
``flow/lecc_top/report_place.tcl`` with the functional constraints as signed
off, placement parasitics and ideal clocks. Global routing was run on the
repaired database with two congestion iterations, as in the first round.

Floorplan
---------

The die is derived by ``flow/lecc_top/outline.py`` from the column: a 2.16 um
strip of rows for the PHY port buffers, the partition, a band of at least
40 um and the core margins, rounded up to 2.16 um, the common step of the rows
and the M2 to M7 tracks. The width is twice the height. The eight partitions and
their seven 8 um channels take 449.98 um of it, and the rest goes to the west
end (16.85 um), which holds the register port, and to a 3.89 um east end beside
``u_chan7``'s side pins. The partition origins snap to 0.432 um, so the channels
alternate between 7.776 and 8.208 um.

.. list-table::
   :header-rows: 1

   * - Size
     - First round
     - This run
   * - Die (um)
     - 518.400 x 259.200
     - 475.200 x 237.600
   * - Partition (um)
     - 56.592 x 216.000
     - 49.248 x 190.080
   * - Port buffer strip (um)
     - none
     - 2.16
   * - Band (um)
     - 38.88
     - 41.04
   * - Channels (um)
     - 8
     - 7.776 and 8.208
   * - West end, east end (um)
     - 2.59, 2.59
     - 16.85, 3.89

Every PHY port buffer stands in the strip straight under the partition pin that
its net reaches, found by ``flow/lecc_top/port_buffers.tcl`` on the nearest free
sites. The partitions have no row halo on their south side, so the strip's eight
rows run on under them. The controller port buffers stand in the eight rows
over the SRAM groups, each under its die pin. The floorplan check now holds the
partitions to standing on the strip, with its height from the configuration,
and each PHY port to a buffer in it. With ``PORT_STRIP_HEIGHT=0`` it fails as it
should (``MISS: u_chan0 does not stand on the 0 um port buffer strip``).

.. code-block:: text

   [INFO FLW-0742] 2456 PHY port buffers placed in the strip, at most 0.027 um off their partition pin
   [INFO FLW-0744] 4864 controller port buffers placed over the SRAM groups, at most 0.115 um off their pin

Each SRAM group now reads, from west to east, the SRAM of data bits 0 to 63
(MY), the west column, the sideband and address SRAM (R0), the east column and
the SRAM of data bits 64 to 127 (R0). Each data SRAM faces the column under the
half of the partition whose retry pins it serves. The SRAMs hang under the
controller buffer rows and leave 4.2 um of the band under them for the retry
buses.

``runs/lecc_top_place.png`` shows the repaired placement and
``runs/lecc_chan_place.png`` the placed partition. Both are drawn by
``scripts/layout_image.tcl`` and reduced to 16 and 8 colours by ImageMagick
``convert``.

Register port
-------------

A placement region for ``u_regs`` diverged again (``GPL-0302``,
``GPL-0305``), although it now touched no macro. The placer counted
15,233 um2 of fixed area in a region of 1,022 um2: the sum of every placement
blockage on the die, the channels' soft blockages included. That was also the
cause in the first round. ``flow/lecc_top/register_port.tcl`` now runs after
global placement. It moves the registers of ``u_regs`` and the gates that serve
only them (1,145 cells, 390 um2) into a 15.8 x 64.8 um region at the west end of
the band, in their placed order, and legalisation keeps them there.

.. code-block:: text

   [INFO FLW-0751] register port: 1145 cells, 390 um2, moved into 15.8 x 64.8 um at the west end of the band

Scan
----

``flow/lecc_top/scan_stitch.tcl`` stitches the top's own four chains after
global placement, on ``scan_in[35:32]`` and ``scan_out[35:32]``, in the manner
of the partition's script. It could not be shared with the partition without
changing the partition's configuration. The top has three divided branches and
the divider's own registers, so each chain takes a stretch of the band from west
to east and runs through its branches one after the other, with a lock-up latch
at each change. The partitions' chains reach their scan ports through the RTL.
``scan_en`` is built as a tree by ``flow/lecc_top/scan_enable.tcl`` before
``repair_design``: 2,557 pins under 136 BUFx4 in two levels.

.. code-block:: text

   [INFO FLW-0760] scan chain 32: 638 flops over 2 clock branches, 1 lock-up latches
   [INFO FLW-0760] scan chain 33: 638 flops over 3 clock branches, 2 lock-up latches
   [INFO FLW-0760] scan chain 34: 638 flops over 4 clock branches, 3 lock-up latches
   [INFO FLW-0760] scan chain 35: 635 flops over 3 clock branches, 2 lock-up latches
   [INFO FLW-0771] scan_en: 2557 pins under 136 buffers in 2 levels

Synthesis
---------

The per-channel copies of the synchronized resets, the phase and WLAT have equal
inputs, and synthesis merged them into the copy of one channel, so
``u_retry6.rst_dfi_q`` drove all eight sequencers (-747 ps at clk_ctl before
repair). ``flow/lecc_top/synth.tcl`` marks the 32 registers keep after the
processes are converted, and each retry unit keeps its own copy.

Timing
------

Setup now holds at both corners in clk_dfi and clk_ctl before repair. The
worst clk_dfi path is a lock-up latch into the next chain's SI pin, and the
worst clk_ctl path is the PHY input into the partition's read gearbox. clk_reg
misses inside the error log: ``u_regs.u_log.copy_full_q`` (clk_dfi) reaches the
log entries (clk_reg) in one clk_dfi cycle, through gates that were not moved
into the region with the registers (``wire13320``, 152 ps).

.. code-block:: text

   Startpoint: scan_lockup_35_0 (negative level-sensitive latch clocked by clk_ctl)
   Endpoint: u_retry4.u_seq.flag_event_addr[9]$_DFFE_PP_
                                180.6   slack (MET)
   Startpoint: dfi_rd_valid[4] (input port clocked by clk_dfi)
   Endpoint: u_chan4 (rising edge-triggered flip-flop clocked by clk_ctl)
                                200.9   slack (MET)
   Startpoint: u_regs.u_log.copy_full_q[4]$_DFF_P_
   Endpoint: u_regs.u_log.store_q[9][21]$_DFFE_PP_
        6    8.6   28.7  152.3 3040.1 v wire13320/Y (BUFx12f_ASAP7_75t_SL)
                                -89.2   slack (VIOLATED)

``scan_mode`` has a port buffer (``input_scan_mode``) and, since the
constraints hold it by case analysis, ``flow/lecc_top/pre_resize.tcl`` lifts the
hold for ``repair_design`` alone, which then buffers it. The worst slew after
repair is 348 ps against 320 ps, on log entry inputs; in the first round it was
845 ps on the clock gates' SE pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - First round
     - This run
   * - Setup WNS / TNS clk_dfi, slow, after repair (ps)
     - -268.3 / -6,787.9
     - +180.6 / 0
   * - Setup WNS / TNS clk_ctl, slow, after repair (ps)
     - -253.3 / -1,632.5
     - +200.9 / 0
   * - Setup WNS / TNS clk_reg, slow, after repair (ps)
     - -83.7 / -3,432.8
     - -89.2 / -38,230.2
   * - Setup WNS clk_dfi, clk_ctl, clk_reg, fast (ps)
     - -36.6, -25.1, +300.8
     - +292.0, +310.4, +209.9
   * - Hold WNS, slow and fast (ps)
     - +35.9, +0.02
     - +34.6, +4.1
   * - Setup WNS clk_dfi, clk_ctl, clk_reg, slow, before repair (ps)
     - -875.6, -842.3, -82.5
     - +183.5, +200.9, -342.1
   * - Design area, with partitions and SRAMs (um2)
     - 107,449 (82%)
     - 85,804 (78%)
   * - Cells over the core left by the macros
     - not measured
     - 12.7%
   * - Scan flops on a chain, of the top's own
     - 0 of 1,909
     - 2,549 of 2,549
   * - Global route overflow, two iterations
     - 123,012
     - 348,921

Routing
-------

Global routing with two congestion iterations, as in the first round, no longer
shows overflow in the strip or the lowest 10 um of the die, but the total grew
to 348,921, almost all on the horizontal layers. Of the 20,000 gcells that the
report lists, 40,202 of overflow lie in the band, 98% of it west of x = 250 um,
on the event, counter and WLAT buses that now run along the band to the
register port at the west end (``event_addr`` is the most frequent net), and
on the retry buses that they displace. Another 27,841 horizontal and 19,017
vertical lie over the upper 55 um of the partitions, where their side pins
are, on ``scan_out``, ``scan_in`` and ``seq_stage_addr`` nets.

.. code-block:: text

   M2              875739        390582           44.60%            14 /  2 / 162387
   M3             1056273        408202           38.65%             1 / 12 / 14199
   M4              827169        366820           44.35%            14 /  1 / 130263
   M5              859953        316773           36.84%             2 /  6 / 3606
   M6              631546        275673           43.65%             9 /  0 / 35050
   M7              593008        121836           20.55%             1 /  6 / 3416
   Total          4843688       1879886           38.81%            41 / 27 / 348921

.. list-table::
   :header-rows: 1

   * - Listed overflow by region
     - First round
     - This run
   * - Strip, south margin and lowest 10 um
     - 34,185
     - 0
   * - Band, horizontal
     - 4,866
     - 40,202
   * - Over the partitions, horizontal and vertical
     - 9,141
     - 46,858
   * - Channels and row ends
     - 132
     - 457

A run with 30 congestion iterations on the same placement was stopped after
15 minutes, in extra iteration 12, before it wrote a report.

Early sign-off
--------------

``signoff run signoff/lecc_top.toml --early
build/flow-top/results/asap7/lecc_top/base/3_place.odb --out
build/signoff-early-top`` failed in ``sdc`` only. The partition's typical view
was written with ``flow/lecc_chan/views.tcl`` and ``CORNERS=typical``, since
sign-off asks a hardened block for one.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 6 s
   PASS  exceptions   3 of 3 items passed, 58 s
   PASS  constrained  19 of 19 items passed, 58 s
   FAIL  sdc          19 of 21 items passed, 63 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 33 more: [0, 0] ns as written at SS (max above 0)
           fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 33 more: [0, 0] ns as written at SS (max above 0)

Not done
--------

- The floorplan check fails on 6 logic cells that legalisation put in the
  top rows of the channels under the band (``_14977_`` first). Hard blockages
  there left endcaps outside the rows for detailed placement (``DPL-0004``) and
  were taken out again.
- Band and partition-side congestion is not solved. The register port at the
  west end costs more band capacity than it saves, and the register port's
  constraints (1,875 ps) would let it stand at the band centre with only its 85
  port nets crossing. The side-pin overflow over the partitions was not
  diagnosed.
- clk_reg misses by 89.2 ps in the log. Placing the log's gates with its
  registers (an incremental placement once the group is moved) was not tried.
- The functional constraints give the scan ports no delay, and sign-off wants
  a positive one.
- Clock tree, detailed routing and the whole sign-off run were not run.
