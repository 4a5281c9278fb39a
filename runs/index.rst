Runs
====

Each row is one run of the flow that decided something. Setup and hold are the
worst slack at the slow corner (hold at the fast corner) with the functional
constraints as signed off, placement parasitics and ideal clocks, read by the
level's own timing script. Overflow is the global router's total with two
congestion iterations. Area is the synthesized cell area of the level's own
logic. The route trial's figures are at global route, and its DRC count is
the router's own, where it was stopped. Routed runs give sign-off's own
slack (all modes and corners, extracted parasitics) and its DRC count.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 12 10 12 12 8 16

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``lecc_chan`` place 1
     - 41a39c6
     - placement
     - +107.7 (clk_ctl)
     - 0
     - -9.6 (clk_ctl)
     - not run
     - not run
     - 6,098
   * - ``lecc_chan`` place 2
     - b427595
     - placement
     - +107.2 (clk_dfi)
     - 0
     - -9.4 (clk_ctl)
     - not run
     - not run
     - 4,455
   * - ``lecc_chan`` place 3
     - 7a5e70d
     - placement
     - +122.9 (clk_dfi)
     - 0
     - -9.9 (clk_ctl)
     - not run
     - not run
     - 4,082
   * - ``lecc_chan`` route 1
     - fe3fb0c
     - detailed route, stopped
     - -21.1 (clk_ctl)
     - -21.1
     - -27.4 (fast)
     - 0
     - 7,552 (stopped)
     - 6,297 (after the tree)
   * - ``lecc_top`` place 1
     - 41a39c6
     - global route
     - -268.3 (clk_dfi)
     - -6,788
     - +0.02 (clk_dfi)
     - 123,012
     - not run
     - 1,383
   * - ``lecc_top`` place 2
     - 7a5e70d
     - global route
     - -89.2 (clk_reg)
     - -38,230
     - +4.1 (clk_dfi)
     - 348,921
     - not run
     - 1,666
   * - ``lecc_top`` place 3
     - 88a9be5
     - global route
     - -5.4 (clk_reg)
     - -52
     - +1.5 (clk_dfi)
     - 1,671
     - not run
     - 1,716
   * - ``lecc_chan`` route 2
     - 8ece794
     - GDS, whole sign-off
     - +27.2 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - 0
     - 5,845 (routed)
   * - ``lecc_chan`` route 3
     - 513026b
     - GDS, whole sign-off
     - -20.1 (sign-off)
     - -20.2
     - +5.7 (sign-off)
     - 0
     - 0
     - 5,867 (routed)
   * - ``lecc_chan`` route 4
     - 7aeeb33
     - GDS, whole sign-off
     - +15.1 (sign-off)
     - 0
     - -8.9 (sign-off, shift)
     - 0
     - 0
     - 5,893 (routed)
   * - ``lecc_chan`` route 5
     - c93b7c9, flow in the working tree
     - GDS, whole sign-off
     - +18.0 (sign-off)
     - 0
     - +2.3 (sign-off)
     - 0
     - 0
     - 5,282 (routed)
   * - ``lecc_chan`` route 6
     - cbb47b7
     - GDS, whole sign-off (recorded)
     - +21.5 (sign-off)
     - 0
     - +2.6 (sign-off)
     - 0
     - 0
     - 5,347 (routed)
   * - ``lecc_top`` clock tree 1
     - e46ee9b
     - clock tree, repair
     - -295.6 (before repair)
     - not read
     - -466.2 (before repair)
     - 916 (first routing pass)
     - not run
     - not read
   * - ``lecc_top`` route 2
     - 45ae5aa
     - GDS, sign-off in parts
     - -110.9 (sign-off)
     - not kept
     - -87 (sign-off, shift)
     - 0
     - 8 shorts
     - not kept
   * - ``lecc_top`` route 3
     - 790e969
     - GDS, whole sign-off
     - -115.2 (sign-off)
     - -23,220
     - -91.5 (sign-off, shift)
     - 0
     - 8 shorts
     - 3,332 (routed, own logic)
   * - ``lecc_top`` route 4
     - c44e264
     - GDS, whole sign-off (recorded)
     - +23.3 (sign-off)
     - 0
     - -13.8 (sign-off, fast)
     - 0
     - 2 (M6.W.3)
     - 3,230 (routed, own logic)
   * - ``lecc_top`` route 4, repaired
     - 03d3307
     - repair on the routed database, whole sign-off (recorded)
     - met (sign-off)
     - 0
     - -14.0 (sign-off, shift, fast)
     - 0
     - 2 (M6.W.3)
     - not read
   * - ``lecc_top`` route 5
     - 08ae971
     - GDS; its repair stopped (RSZ-0074, then DRT-1231)
     - -8.7 (routed, the repair's own timing)
     - not read
     - -2.9 (routed, fast, the repair's own timing)
     - 0
     - 0 (router)
     - not read
   * - ``lecc_top`` route 6, repaired
     - 08ae971
     - GDS, whole sign-off (recorded)
     - +47.1 (sign-off)
     - 0
     - +3.8 (sign-off, fast)
     - 0
     - 0 (1 router end-of-line keep-out)
     - not read
   * - ``lecc_top`` route 6, second repair
     - 7dae56e
     - repair on the routed database, sign-off in parts
     - met (sign-off)
     - 0
     - -1.7 (sign-off, fast)
     - 0
     - 0 (2 router end-of-line keep-outs)
     - not read
   * - ``lecc_chan`` release 1.0
     - a8f3496
     - clean checkout, GDS, whole sign-off (recorded)
     - +18.0 (sign-off)
     - 0
     - -0.9 (sign-off, shift, fast)
     - 0
     - 0
     - 5,399 (routed)
   * - ``lecc_top`` release 1.0
     - a8f3496
     - clean checkout, GDS, repair, whole sign-off (recorded)
     - +61.2 (sign-off)
     - 0
     - -0.6 (sign-off, fast)
     - 0
     - 0
     - 3,765 (routed, own logic)
   * - ``lecc_chan`` release 1.1, before the repair
     - f7f8d55
     - clean checkout, GDS, whole sign-off
     - met (sign-off)
     - 0
     - -5.1 (sign-off, shift, fast)
     - 0
     - 0
     - not read
   * - ``lecc_chan`` release 1.1
     - 73fc90e
     - repair on the routed database, whole sign-off (recorded)
     - +30.8 (sign-off)
     - 0
     - +6.5 (sign-off, fast)
     - 0
     - 0
     - 5,425 (routed)
   * - ``lecc_top`` release 1.1
     - 73fc90e
     - clean checkout, GDS, repair, whole sign-off (recorded)
     - +61.6 (sign-off)
     - 0
     - +10.4 (sign-off, fast)
     - 0
     - 0
     - 3,700 (routed, own logic)
   * - ``lecc_top`` release 1.1, slew stage trial
     - e4eea00
     - slew stage on a copy of the routed top, partial sign-off (slack, electrical)
     - +61.6 (sign-off)
     - 0
     - +10.4 (sign-off, fast)
     - not run
     - not run
     - not read
   * - ``lecc_chan`` release 1.2, first pass
     - 5153f05
     - clean checkout, GDS, repair, slew stage, whole sign-off
     - +30.8 (sign-off)
     - 0
     - +6.5 (sign-off, fast)
     - 0
     - routing, DRC and LVS failed (patches lost)
     - 5,425 (routed)
   * - ``lecc_chan`` release 1.2
     - 5797a63
     - repair and slew stage made again, whole sign-off (recorded)
     - +34.5 (sign-off)
     - 0
     - +6.7 (sign-off, fast)
     - 0
     - 0
     - 5,425 (routed)
   * - ``lecc_top`` release 1.2
     - 5797a63
     - clean checkout, GDS, repair, slew stage, whole sign-off (recorded)
     - +77.6 (sign-off)
     - 0
     - +6.9 (sign-off, fast)
     - 0
     - 0
     - 3,515 (routed, own logic)
   * - ``lecc_chan`` release 1.3
     - 9516b5a
     - clean checkout, GDS, repair, slew stage, whole sign-off (recorded)
     - +30.8 (sign-off)
     - 0
     - +6.5 (sign-off, fast)
     - 0
     - 0
     - 5,425 (routed)
   * - ``lecc_top`` release 1.3
     - 9516b5a
     - clean checkout, GDS, repair, slew stage, whole sign-off (recorded)
     - +79.3 (sign-off)
     - 0
     - +7.2 (sign-off, fast)
     - 0
     - 0
     - 3,514 (routed, own logic)
   * - ``lecc_chan`` release 1.4 (ECO counter clear)
     - fa36845
     - clean checkout, release 1.3's routed database rebuilt, cones copied in, routed, whole sign-off (recorded)
     - +26.0 (sign-off)
     - 0
     - +6.5 (sign-off, fast)
     - 0
     - 0
     - 5,426 (routed)
   * - ``lecc_top`` release 1.4 (ECO counter clear)
     - fa36845
     - clean checkout, release 1.3's routed top rebuilt, timed on the ECO partition's views, 9 slew buffers, routed, whole sign-off (recorded)
     - +79.1 (sign-off)
     - 0
     - +7.4 (sign-off, fast)
     - 0
     - 0
     - 3,514 + 9 buffers (routed, own logic)

Records:

- ``lecc_chan_place_1.rst``: first synthesis and placement of the partition.
- ``lecc_chan_place_2.rst``: clock gates from synthesis and a smaller outline.
- ``lecc_chan_depth_trials.rst``: synthesis at six window depths, and the choice of 44.
- ``lecc_chan_route_1.rst``: clock tree and routing trial on the depth-64 partition.
- ``lecc_chan_route_2.rst``: first routed partition, its GDS and whole sign-off.
- ``lecc_chan_route_3.rst``: the partition on the packed wait masks, the gate-level miss that remains, and the engineering change that was set aside.
- ``lecc_chan_route_4.rst``: the partition with repair margins, and the gate-level miss traced to the bench.
- ``lecc_chan_route_5.rst``: the partition's clock tree rebuilt to its budget (trials, route 5 and route 6).
- ``lecc_top_place_1.rst``: first placement of the top.
- ``lecc_top_place_2.rst``: port buffer strip, SRAM order, register port and scan.
- ``lecc_top_place_3.rst``: the depth-44 partition and the register block placed with the rest.
- ``lecc_top_cts_1.rst``: five clock tree trials, and the tree built per clock net and balanced by script.
- ``lecc_top_route_1.rst``: the first routing pass of the top, stopped in global routing on the band's overflow.
- ``lecc_top_route_2.rst``: the taller band, the first routed top and its sign-off misses.
- ``lecc_top_route_3.rst``: repair margins, feed points at the SoC grid's crossings, and the whole sign-off of record with the project's own checks.
- ``lecc_top_divider_alignment.rst``: clock arrivals at the partition pins and crossing flops of route 4 after the repair on the routed database, generated by ``make own-checks``.
- ``lecc_top_alignment_simulation.rst``: the divided clocks' edges at the divider and the partition pins on the final netlists of route 4, after reset and after scan shift.
- ``lecc_top_route_4.rst``: the designed clock trunk, the log's clk_reg copies, the failed trial runs, and the whole sign-off of record with the project's own checks.
- ``lecc_top_route_5.rst``: the top's sinks hung on the trunk's leaves, by retry unit (route 5) and by stretch of the band (route 6), the repair on the routed database in rounds, and the whole sign-off of record.
- ``lecc_clock_segments.rst``: the insertion delay of route 4 inside route 3 split into the specification's segments, and a proposed split.
- ``release_1_0.rst``: release 1.0, one ``make signoff`` from a clean checkout at both levels, with the project's checks and the hand-off views.
- ``release_1_1.rst``: release 1.1, one ``make signoff`` from a clean checkout with the partition's repair on its routed database, the partition's sign-off passed.
- ``release_1_2.rst``: release 1.2, one ``make signoff`` from a clean checkout with a slew stage on the final route at both levels, SIGNOFF PASS at both levels.
- ``release_1_3.rst``: release 1.3, one ``make signoff`` from a clean checkout with the hand-off views characterized from the routed levels, SIGNOFF PASS at both levels.
- ``eco_counter_clear.rst``: release 1.4, the counter-clear ECO on release 1.3's routed databases: its estimate, test, the stages of both levels and their sign-off, the review of release 1.3, and one ``make signoff`` from a clean checkout that rebuilt release 1.3 and gave SIGNOFF PASS at both levels of the ECO.
- ``release_1_5.rst``: release 1.5 from the RTL with ``clk_phase``, the SRAMs at 1.5 mW and the error log's reset mend: the whole runs so far, the partition's sign-off passing; the top's drop on the grid as it was and with the M7 pitch halved; a development run of the whole design whose top misses slew at two pins and the drop on VSS (1.54%); the whole run of f40a5c9 and 7ca1a73, SIGNOFF PASS at both levels with the supply-drop moves; a whole run of e1a0065 on a slower machine, stopped in the top's flow, with a probe of the top's clock arrivals; the whole run of 813677e, whose top has the first tree balanced on the late arrival, stopped in the top's flow.
