# clocks
# in shift the root mux selects clk_scan, and the divider's gates pass it to every branch
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the retry SRAM has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_dfi clk_scan}]

# shift: scan_mode selects clk_scan and bypasses the reset synchronizers, scan_en selects the scan inputs,
# and the resets are held released for the whole shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_dfi_n rst_ctl_n rst_reg_n}]

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival clk_scan]

# scan ports, west edge
# 20% of the shift period on each side, as at the partitions
set_input_delay {*}$scan_clock -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_clock -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]

# functional ports
# they carry no data in shift and get the scan ports' budget, so that every endpoint stays constrained
set quiet_inputs [get_ports -filter "direction == input" {ctl_* dfi_* reg_*}]
set quiet_outputs [get_ports -filter "direction == output" {ctl_* dfi_* reg_* clk_phase*}]
set_input_delay {*}$scan_clock -max 2000 $quiet_inputs
set_input_delay {*}$scan_clock -min 0 $quiet_inputs
set_output_delay {*}$scan_clock -max 2000 $quiet_outputs
set_output_delay {*}$scan_clock -min 0 $quiet_outputs
