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
