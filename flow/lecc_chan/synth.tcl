# register enables become clock gates ahead of flop mapping, since the kit's flops have no enable.
# SE is tied low here and joined to scan_en by scan_swap.tcl, so that shift clocks every flop.
# the stock script's yosys -import keeps a command that already exists, so this one wraps its flop mapping
proc dfflibmap {args} {
  yosys clockgate -pos ICGx2_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(LECC_CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
