# a mode's constraints as sign-off reads them, with the clock arrivals of this layout resolved
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(RESULTS_DIR)/6_final.odb
read_db $database
read_spef $::env(RESULTS_DIR)/6_final.spef

# the constraints as signed off: without the implementation's free test pins and its hold margin between
# the partition's clocks (release 1.0's first hand-off build carried that margin, 4.2 ps off in the read-back)
unset -nocomplain ::env(LECC_TEST_PINS_FREE) ::env(LECC_TIMING_VIEWS) ::env(LECC_CROSSING_HOLD_MARGIN)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# name the source, since write_sdc leaves out every comment
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
set file [open $::env(HANDOFF_SDC) w]
if {[file type $database] eq "link"} {
  set database [file readlink $database]
}
puts $file "# written by scripts/handoff/sdc.tcl from [file tail $::env(HANDOFF_SDC_SOURCE)] on $database"
puts $file "# times in ps, capacitances in fF; the reasons for each exception stand in the source"
puts -nonewline $file $text
close $file
utl::info FLW 770 "wrote $::env(HANDOFF_SDC) from $::env(HANDOFF_SDC_SOURCE)"
