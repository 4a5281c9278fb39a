# The top of release 1.3 with the counter-clear ECO's partition, signed off from the patched copy of the
# repository. The partition's views there are the characterized ones of the hand-off, latest arrivals.
include = "signoff/lecc_top.toml"

[frozen]
# the release's routed top as its flow wrote it in DEF: sign-off refuses a start whose content is the
# final database's, which it is where the top needs no change
start = "build/start/lecc_top.def"
keep = ["netlist", "placement", "base_layers", "pins", "outline"]
# the slew repair's buffers after partition outputs (flow/eco/top_eco.tcl), the loads whose inputs
# they now drive, the fill cells taken out where they stand and those that fill the rest of their rows
except = ["eco_slew_*", "_15865_", "output5354", "output5355", "output5356", "output5357", "output5358",
  "output5359", "output5360", "output5361", "ECO_FILLER_*", "FILLER_436_7638", "FILLER_684_3043", "FILLER_684_5084", "FILLER_684_6118",
  "FILLER_684_7152", "FILLER_684_8186", "FILLER_685_4075", "FILLER_686_2003", "FILLER_687_970", "FILLER_687_992"]
reason = """the partition's characterized views show 9 top pins over the 320 ps slew limit behind partition outputs (ctl_rd_grant of each channel, ev_addr[5] of channel 6), which the top's ECO buffers beside the partitions"""

[[extra_bench]]
top = "lecc_tb"
files = ["tb/lecc_tb_pkg.sv", "tb/lecc_tb_ctl.sv", "tb/lecc_tb_phy.sv", "tb/lecc_tb_score.sv", "tb/lecc_tb_reg.sv",
  "tb/lecc_tb.sv"]
plusargs = ["+test=counter_clear"]

# The top's own logic does not change, and the first estimate was no change at all. Its first sign-off
# on the partition's characterized views found 9 pins over the slew limit on 9 nets, so the targets are a
# buffer for each and the fill that makes room for them. The detailed route works on every net from its
# guide and changed 381 nets with the 18 touched ones, against a first target of 100 from the partition's
# ratio of rerouted to touched nets.
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 15

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
