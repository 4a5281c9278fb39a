# clocks
create_clock -name clk_dfi -period 937.5 [get_ports clk_dfi]

# clk_ctl is clk_dfi gated on every second edge by the divider at the top, so it rises with
# clk_dfi and stays high for one clk_dfi high phase
create_clock -name clk_ctl -period 1875 -waveform {0 468.75} [get_ports clk_ctl]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Implementation margin, not a sign-off limit: hold between the two clocks is repaired with
# LECC_CROSSING_HOLD_MARGIN more uncertainty. At the top each clock reaches its pin over a trunk of its own
# of about 250 ps, which shares no cell with the other's after the clock root, so the 5% derates on both
# trunks escape the reconvergence credit; flat timing of route 6 read hold -14.7 ps at the fast corner at
# crossing flops (u_rd_path.r3_data to ctl_rsp_rdata) that the partition met alone.
if {[info exists ::env(LECC_CROSSING_HOLD_MARGIN)]} {
  set crossing_hold [expr {8 + $::env(LECC_CROSSING_HOLD_MARGIN)}]
  set_clock_uncertainty -hold $crossing_hold -from [get_clocks clk_dfi] -to [get_clocks clk_ctl]
  set_clock_uncertainty -hold $crossing_hold -from [get_clocks clk_ctl] -to [get_clocks clk_dfi]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# loads and drivers
set_load 10 [all_outputs]

# write_timing_model counts a port's driving cell into every arc, so the timing views are written without it
if {![info exists ::env(LECC_TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# test pins off in the functional mode. The implementation flow leaves them free, so that the
# shift paths between scan flops get hold repair.
if {![info exists ::env(LECC_TEST_PINS_FREE)]} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set ctl_clock [at_mean_arrival clk_ctl]
set dfi_clock [at_mean_arrival clk_dfi]

# Implementation only, not sign-off budgets: two input groups get hold repair against an earlier launch.
# - Shift times the controller inputs from clk_scan's mean arrival over all registers, which lies before
#   clk_ctl's mean by the clk_dfi registers' share of the gap between the two means (release 1.0: 18 ps at
#   the fast corner, -0.9 ps of shift hold at ctl_req_wdata). The flow repairs hold in this mode alone, so
#   here each controller input is also held from that earlier mean, the largest lead over the corners. An
#   input delay against clk_dfi would carry the crossing margin above as well.
#   (An input delay with a reference pin can't be replaced, so the values are found first.)
# - dfi_rd_valid enables the read path's clock gate and reaches the first read register. In release 1.0 the
#   partition read 24.3 ps of hold there at the fast corner against its own mean, but the top launched it
#   from its registers' mean, which the top balances to the partitions' at the slow corner and which stood
#   earlier at the fast one: the top missed hold by 0.6 ps at one pin (its repair on the routed database had
#   read +10.5 ps there), flat timing in shift by 4.3 ps behind it, while the top's setup to that pin had
#   61 ps to spare at the slow corner; dfi_rd_check[15] passed the top by 2.9 ps and missed flat timing by
#   3.1 ps. The partition holds the read inputs (dfi_rd_*) LECC_READ_HOLD_MARGIN earlier; setup takes
#   them at 340 ps of the 937.5 ps period.
set ctl_hold 0
set rd_hold 0
if {[info exists ::env(LECC_TEST_PINS_FREE)]} {
  set dfi_count [llength [all_registers -clock clk_dfi]]
  set ctl_count [llength [all_registers -clock clk_ctl]]
  set scan_lead 0.0
  foreach corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list ""]}] {
    set gap [expr {[mean_clock_arrival clk_ctl $corner] - [mean_clock_arrival clk_dfi $corner]}]
    set scan_lead [expr {max($scan_lead, $gap * $dfi_count / max(1, $dfi_count + $ctl_count))}]
  }
  puts [format "lecc_chan_func.sdc: controller inputs held %.1f ps before clk_ctl's mean" $scan_lead]
  set ctl_hold [expr {-$scan_lead}]
  set rd_hold [expr {-$::env(LECC_READ_HOLD_MARGIN)}]
}

# controller interface, north edge
# 750 ps at the die edge and about 50 ps of band wiring (40 to 60 um and one buffer) to this edge
set ctl_inputs [get_ports -filter "direction == input" ctl_*]
set ctl_outputs [get_ports -filter "direction == output" ctl_*]
set_input_delay {*}$ctl_clock -max 800 $ctl_inputs
set_input_delay {*}$ctl_clock -min $ctl_hold $ctl_inputs
set_output_delay {*}$ctl_clock -max 800 $ctl_outputs
set_output_delay {*}$ctl_clock -min 0 $ctl_outputs

# resets from the channel's reset registers in its retry unit, just above this edge
# Those registers are clocked at the partitions' mean register arrival, so the budget counts from it too;
# counted from the ideal edge, every reset path took the whole insertion delay as hold padding after the tree.
set_input_delay {*}$dfi_clock -max 300 [get_ports rst_dfi_n]
set_input_delay {*}$dfi_clock -min 0 [get_ports rst_dfi_n]
set_input_delay {*}$ctl_clock -max 300 [get_ports rst_ctl_n]
set_input_delay {*}$ctl_clock -min 0 [get_ports rst_ctl_n]

# PHY interface, south edge
# 330 ps at the die edge and 10 ps for the stub across the die's core margin, since this edge abuts the PHY slice
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$dfi_clock -max 340 $dfi_inputs
set_input_delay {*}$dfi_clock -min 0 [get_ports -filter "direction == input" dfi_wr_*]
set_input_delay {*}$dfi_clock -min $rd_hold [get_ports -filter "direction == input" dfi_rd_*]
set_output_delay {*}$dfi_clock -max 340 $dfi_outputs
set_output_delay {*}$dfi_clock -min 0 $dfi_outputs

# retry SRAMs, north edge
# read: 218 ps SRAM clock-to-output, 50 ps SRAM clock skew against the mean register arrival, 40 ps of band wiring
# write: 50 ps SRAM setup, 50 ps of skew and 50 ps of band wiring, since the SRAM takes rb_wr_* on the next edge
set_input_delay {*}$dfi_clock -max 310 [get_ports rb_rd_data*]
set_input_delay {*}$dfi_clock -min 0 [get_ports rb_rd_data*]
set_output_delay {*}$dfi_clock -max 150 [get_ports rb_wr_*]
set_output_delay {*}$dfi_clock -min 0 [get_ports rb_wr_*]

# retry sequencer, error events and counters, west and east edges
# both ends are registers: the top takes 250 ps for its flop, up to 75 um of channel wiring and 50 ps of skew
set sequencer_inputs [get_ports {seq_hold seq_round seq_stage seq_entry* seq_go seq_idle wlat* cnt_clear}]
set sequencer_outputs [get_ports {seq_flag seq_flag_entry* seq_drained seq_tail* seq_stage_addr* ev_* cnt_value* busy}]
set_input_delay {*}$dfi_clock -max 250 $sequencer_inputs
set_input_delay {*}$dfi_clock -min 0 $sequencer_inputs
set_output_delay {*}$dfi_clock -max 250 $sequencer_outputs
set_output_delay {*}$dfi_clock -min 0 $sequencer_outputs

# scan ports, upper west edge
# the chains are timed for shift in their own mode, and here with the sequencer's budget
set_input_delay {*}$dfi_clock -max 250 [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$dfi_clock -min 0 [get_ports {scan_in* scan_en scan_mode}]
set_output_delay {*}$dfi_clock -max 250 [get_ports scan_out*]
set_output_delay {*}$dfi_clock -min 0 [get_ports scan_out*]

