include = "signoff/lecc_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow-top/results/asap7/lecc_top/base/1_2_yosys.v"
odb = "build/flow-top/results/asap7/lecc_top/base/6_final.odb"
gds = "build/flow-top/results/asap7/lecc_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lecc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lecc_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[[macro]]
name = "lecc_chan"
lef = "build/flow-chan/results/asap7/lecc_chan/base/lecc_chan.lef"
lib = { slow = "build/flow-chan/results/asap7/lecc_chan/base/lecc_chan_slow.lib", typical = "build/flow-chan/results/asap7/lecc_chan/base/lecc_chan_typical.lib", fast = "build/flow-chan/results/asap7/lecc_chan/base/lecc_chan_fast.lib" }
gds = "build/flow-chan/results/asap7/lecc_chan/base/6_final.gds"

# drivers and loads of the SoC at every port, as the constraints set them
[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports carry no data in the functional mode: 10% of the clk_dfi period outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.09]
output_ns = [0.0, 0.09]

# shift: 20% of the clk_scan period on each side at every port, as at the partitions
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
