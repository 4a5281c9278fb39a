# The top of release 1.3 with the counter-clear ECO's partition, signed off from the patched copy of the
# repository. The partition's views there are the characterized ones of the hand-off, latest arrivals.
include = "signoff/lecc_top.toml"

[frozen]
# the release's routed top as its flow wrote it in DEF: sign-off refuses a start whose content is the
# final database's, which it is where the top needs no change
start = "build/start/lecc_top.def"
keep = ["netlist", "placement", "base_layers", "pins", "outline"]

[[extra_bench]]
top = "lecc_tb"
files = ["tb/lecc_tb_pkg.sv", "tb/lecc_tb_ctl.sv", "tb/lecc_tb_phy.sv", "tb/lecc_tb_score.sv", "tb/lecc_tb_reg.sv",
  "tb/lecc_tb.sv"]
plusargs = ["+test=counter_clear"]

# The top's own logic does not change, and its timing on the partition's new views is repaired only
# where they leave a miss, so the estimate is no change at all.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
