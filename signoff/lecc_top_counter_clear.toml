# The top of release 1.3 with the counter-clear ECO's partition, signed off from the patched copy of the
# repository. The partition's views there are the characterized ones of the hand-off, latest arrivals.
include = "signoff/lecc_top.toml"

[frozen]
start = "build/start/lecc_top.odb"
keep = ["netlist", "placement", "base_layers", "pins", "outline"]

[[extra_bench]]
top = "lecc_tb"
files = ["tb/lecc_tb_pkg.sv", "tb/lecc_tb_ctl.sv", "tb/lecc_tb_phy.sv", "tb/lecc_tb_score.sv", "tb/lecc_tb_reg.sv",
  "tb/lecc_tb.sv"]
plusargs = ["+test=counter_clear"]
