lecc_top: depth-44 partition and the register block placed with the rest
=========================================================================

The third placement of the top was made at commit 88a9be5 on the depth-44
partition's placed views (47.520 x 181.440 um, typical view included), with
``NUM_CORES=8 make top-place`` (synthesis to ``3_6_place_repair_timing`` and
``flow/lecc_top/report_place.tcl``) and ``make top-congestion`` (global route
with two congestion iterations). Timing is read with the functional
constraints as signed off, placement parasitics and ideal clocks.

Causes and changes
------------------

The second round had left clk_reg at -89.2 ps and 348,921 gcells of global-route
overflow, 40,202 of the listed ones horizontal in the band and 98% of those
west of x = 250 um. Its post-placement move of the register block to the west
end of the band had pulled the event, counter and WLAT buses of all eight
retry units along the band, and had left the log's gates behind its registers
(``wire13320`` alone took 152 ps). The move is gone, and the placer now puts the
register block near the band centre, where the eight retry units' buses are
shortest. Only the register port's 85 nets run along the band to the west edge.

The worst clk_reg path was the log's serial round-robin loop, 17 stages from the
clk_dfi copies of the event registers into the log store within one clk_dfi
period (-161 ps before repair). The RTL now rotates the requests and uses a
priority encoder. The per-channel copies of the resets, the phase and L keep
their registers through synthesis by a keep attribute in the RTL, in place of
the second round's synthesis hook.

.. code-block:: text

   FIGURE slow clk_dfi setup worst_ps 199.13 tns_ps 0.0 endpoints 8697
   FIGURE slow clk_ctl setup worst_ps 192.81 tns_ps 0.0 endpoints 5438
   FIGURE slow clk_reg setup worst_ps -5.45 tns_ps -52.3 endpoints 2037
   FIGURE fast clk_dfi hold worst_ps 1.46 tns_ps 0.0 endpoints 8694
   Startpoint: u_regs.u_log.copy_full_q[7]$_DFF_P_ | Endpoint: u_regs.u_log.store_q[3][16]$_DFFE_PP_ | -5.4
   die 457.920 x 228.960 um, band 41.040 um, channels 8.208, 7.776, 8.208, 7.776, 8.208, 7.776, 8.208 um
   check_floorplan lecc_top: PASS

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second round
     - This run
   * - Die (um)
     - 475.200 x 237.600
     - 457.920 x 228.960
   * - Partition (um)
     - 49.248 x 190.080
     - 47.520 x 181.440
   * - Setup WNS clk_dfi, clk_ctl, clk_reg, slow (ps)
     - +180.6, +200.9, -89.2
     - +199.1, +192.8, -5.4
   * - Setup TNS clk_reg, slow (ps)
     - -38,230
     - -52.3
   * - Hold WNS clk_dfi, fast (ps)
     - +4.1
     - +1.5
   * - Global-route overflow
     - 348,921
     - 1,671
   * - Overflow in the band, listed gcells
     - 40,202
     - 1,245
   * - SLVT cells placed
     - not counted
     - 8.6% (1,929 of 22,528)
   * - Floorplan check
     - 6 logic cells in the channels
     - pass

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              825060         92079           11.16%             3 /  0 / 443
   M3              988395        296425           29.99%             0 /  1 /  3
   M4              774683         96999           12.52%             5 /  0 / 746
   M5              805689        275333           34.17%             0 /  2 /  3
   M6              603112        152302           25.25%             3 /  0 / 474
   M7              560550         95586           17.05%             0 /  1 /  2
   Total          4557489       1008724           22.13%            11 /  4 / 1671

The placement meets the target of the trial netlist, within about 5% of each
clock's period at the slow corner, and clk_dfi by a wide margin. The remaining
overflow is 1,245 in the band and 414 at the partitions' height, mostly on M4
and M2 near the retry buses and the top's scan chains.

Not done
--------

The clock tree, the hold repair after it, detailed routing and the whole
sign-off were not run at the top. The partition views come from its placed
database, so they carry no clock insertion delay. The register block is not at
the west end of the band as the plan drew it; the specification's floorplan
section says where it stands and why.
