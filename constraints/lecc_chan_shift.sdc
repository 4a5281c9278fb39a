# clocks
# in shift the top's clock mux and gates pass clk_scan to both clock ports
create_clock -name clk_scan -period 10000 [get_ports {clk_dfi clk_ctl}]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# shift: scan_mode opens the clock gates and scan_en selects the scan inputs of every flop
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival clk_scan]

# scan ports, upper west edge
# 20% of the shift period on each side, for the top's chain wiring between partitions
set_input_delay {*}$scan_clock -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_clock -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]

# functional ports
# they carry no data in shift and get the scan ports' budget, so that every endpoint stays constrained
set quiet_inputs [get_ports -filter "direction == input" {ctl_* dfi_* rb_* seq_* wlat* cnt_clear rst_*}]
set quiet_outputs [get_ports -filter "direction == output" {ctl_* dfi_* rb_* seq_* ev_* cnt_value* busy}]
set_input_delay {*}$scan_clock -max 2000 $quiet_inputs
set_input_delay {*}$scan_clock -min 0 $quiet_inputs
set_output_delay {*}$scan_clock -max 2000 $quiet_outputs
set_output_delay {*}$scan_clock -min 0 $quiet_outputs
