# clocks
create_clock -name clk_dfi -period 937.5 [get_ports clk_dfi]

# the divider's gates open on every second and every fourth clk_dfi edge, so the divided clocks rise with
# clk_dfi and stay high for one clk_dfi high phase. They are created on the gate outputs, not on the phase
# counter, because the tree builder stops at a clock created on a register's output.
create_generated_clock -name clk_ctl -source [get_ports clk_dfi] -edges {1 2 5} [get_pins *u_gate_ctl*/GCLK]
create_generated_clock -name clk_reg -source [get_ports clk_dfi] -edges {1 2 9} [get_pins *u_gate_reg*/GCLK]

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
# write_timing_model counts a port's driving cell into every arc, so the hand-off views are written without it
if {![info exists ::env(LECC_TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_dfi clk_scan}]
}

# the clock mux passes clk_dfi and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]

# scan enable off in the functional mode. The implementation flow leaves it free, so that the shift paths
# between scan flops get hold repair.
if {![info exists ::env(LECC_TEST_PINS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set dfi_clock [at_mean_arrival clk_dfi]
set ctl_clock [at_mean_arrival clk_ctl]
set reg_clock [at_mean_arrival clk_reg]

# controller interface, north edge
set ctl_inputs [get_ports -filter "direction == input" ctl_*]
set ctl_outputs [get_ports -filter "direction == output" ctl_*]
set_input_delay {*}$ctl_clock -max 750 $ctl_inputs
set_input_delay {*}$ctl_clock -min 0 $ctl_inputs
set_output_delay {*}$ctl_clock -max 750 $ctl_outputs
set_output_delay {*}$ctl_clock -min 0 $ctl_outputs

# PHY interface, south edge
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$dfi_clock -max 330 $dfi_inputs
set_input_delay {*}$dfi_clock -min 0 $dfi_inputs
set_output_delay {*}$dfi_clock -max 330 $dfi_outputs
set_output_delay {*}$dfi_clock -min 0 $dfi_outputs

# the divided clocks' phase, north edge: registered on clk_dfi and sampled by the SoC on clk_dfi, which
# lines up its own clk_ctl and clk_reg with the edges that it marks; the PHY ports' budget
set phase_outputs [get_ports clk_phase*]
set_output_delay {*}$dfi_clock -max 330 $phase_outputs
set_output_delay {*}$dfi_clock -min 0 $phase_outputs

# register port, west edge
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg_clock -max 1875 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 1875 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# scan ports, west edge
# they carry no data in the functional mode and get 10% of the clk_dfi period outside, since the chains
# of the eastern partitions cross the die to reach this edge
set_input_delay {*}$dfi_clock -max 94 [get_ports {scan_in* scan_en}]
set_input_delay {*}$dfi_clock -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$dfi_clock -max 94 [get_ports scan_out*]
set_output_delay {*}$dfi_clock -min 0 [get_ports scan_out*]

# Shift times the functional inputs, which carry no data there, against clk_scan's mean arrival over all the
# top's registers; that mean lies between the three clocks' own means, and before clk_ctl's by the
# partition's clk_ctl tree standing later than its clk_dfi tree (route 4 after the repair on the routed
# database: 1,181 shift hold misses at the fast corner, -14.0 ps, from controller inputs into partition
# pins). The implementation flow repairs hold in this mode alone, so there it also holds each functional
# input, the scan inputs too, against the other clocks' means. Sign-off runs without that setting.
if {[info exists ::env(LECC_TEST_PINS_FREE)]} {
  foreach {ports references} [list $ctl_inputs [list $dfi_clock $reg_clock] \
      $dfi_inputs [list $ctl_clock $reg_clock] $reg_inputs [list $dfi_clock $ctl_clock] \
      [get_ports scan_in*] [list $ctl_clock $reg_clock]] {
    foreach reference $references {
      set_input_delay {*}$reference -min 0 -add_delay $ports
    }
  }
}

# resets are asynchronous pins: each reaches only the first stage of its own synchronizer, so the pin is
# bounded to one clk_dfi period of wiring there and has no hold check
set_max_delay -ignore_clock_latency 937.5 -from [get_ports {rst_dfi_n rst_ctl_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_dfi_n rst_ctl_n rst_reg_n}]
