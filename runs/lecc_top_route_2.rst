lecc_top: route 2, the taller band, and the first whole sign-off of the top
===========================================================================

The top was built from synthesis on the views of ``lecc_chan`` route 4
(``make top-route`` on 8 threads, at commit 45ae5aa; RTL of commit 7aeeb33),
routed to its GDS, and signed off whole with ``signoff run
signoff/lecc_top.toml``, in parts as the faults below were mended. The build
folder of this run was lost with its machine, so its sign-off report is not
kept; the figures below are those noted from the run's logs and report at the
time. ``lecc_top`` route 3 repeats it with two flow changes and is the run of
record.

Band height
-----------

Route 1 had ended global routing with an overflow of 916 (M6 480, M4 334, M2
91), nearly all of it on the band's horizontal edges at its centre, where
about 800 nets cross from one half of the band to the other. Over an SRAM only
M6 runs east to west (six tracks a gcell), and with the 41.04 um band the
15 um or so under the SRAMs held too few tracks for them. ``BAND_MIN_HEIGHT``
went from 40 to 48 um, which makes the band 49.68 um and the die 475.200 x
237.600 um (was 457.920 x 228.960), with about 15 um of all layers under the
SRAMs.

Route 2
-------

Placement met setup with ideal clocks. The clock tree took 30 minutes. The
balance script brought the top's clk_dfi registers to 687.8 ps against the
partitions' 689.3 ps, the SRAM clock gates to 674 to 694 ps and clk_reg to
690.9 ps; the clk_ctl registers stood at 795.0 ps against 744.7 ps, with no
delay stage to remove. Repair after the tree left setup at -104.9 ps
(``u_chan4/dfi_rd_valid``) and hold at -110.7 ps (``u_chan0/rst_dfi_n``).

Global routing ended with no overflow, after nine extra iterations, in 106
seconds at 19.8% usage (DR-5 met; route 1: 916). Repair after global route
left setup at -108.3 ps and hold at -74.2 ps (RSZ-0064). Detailed routing took
36 minutes and ended with no violation (8,895, 1,699, 981, 33, 18, 18 and 0
after its passes).

Two faults of the flow showed in the first sign-off run and were mended:

- The scan enable buffers had the names of their own nets
  (``scan_enable_L_N``), which broke sign-off's gate-level netlist and the
  parasitics of 135 nets. ``scan_enable.tcl`` now names the buffers
  ``scan_enable_L_N_buffer``; the routed database of this run was renamed
  by ``flow/lecc_top/rename_scan_enable.tcl``.
- The GDS held the partitions as empty cells. ``ADDITIONAL_GDS`` now names the
  partition's GDS, and ``GDS_ALLOW_EMPTY`` is the pattern ``fake.*`` for the
  SRAM, which has no layout in the kit.

Sign-off misses
---------------

These checks passed: lock, placement, size, grid, design, parasitics,
corners, equiv, rtl, bench, coverage, macros, gatesim (24 of 24), lvs (7 of
7), power, structure and crossings. The misses were:

- setup in func at the slow corner, -110.9 ps, from the log's clk_dfi copy
  registers (``u_regs.u_log.copy_full_q``) to its store (``store_q``) on
  clk_reg, 597 endpoints; and ``scan_out[29]`` in func, -39 ps;
- hold in func at the fast corner, -0.3 ps (``reg_addr[8]``), and in shift,
  -64 to -87 ps at the three corners, up to 1,439 endpoints;
- slew at the slow corner, 212 pins over 320 ps (worst 474 ps, on the D pins
  of the log's copy registers), and one driver at 92.91 fF against its
  92.16 fF limit;
- routing: eight shorts, one at each partition, between the VSS rail of the
  port buffer strip's top row (y = 4.324 um) and the partition's M2
  obstruction, which covers its whole outline;
- ir: run against feed points of the smaller die, since regenerated.

The slew and capacitance misses led to the repair margins of route 3.
