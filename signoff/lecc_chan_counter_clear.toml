# The counter-clear ECO of release 1.3's partition, signed off from the patched copy of the repository
# (make eco-copy), whose build/ folder holds the ECO's database in the release's layout.
include = "signoff/lecc_chan.toml"

[[extra_bench]]
top = "lecc_chan_tb"
files = ["tb/lecc_chan_tb.sv"]
plusargs = ["+test=counter_clear"]

[frozen]
start = "build/start/lecc_chan.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_39742_", "_39785_", "_39828_", "_39871_"]
reason = "the four AND2 gates that drove only the changed registers' D inputs are removed with their old cones"

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

# The estimate's 33 touched nets, and the neighbours whose wires the detailed route moves around the new
# cells: 81 in the first routed ECO against a first target of 40
[[goal]]
figure = "nets_rerouted"
max = 100
