include = "signoff/lecc_chan.limits.toml"
design = "designs/lecc_chan.json"

[files]
synth = "build/flow-chan/results/asap7/lecc_chan/base/1_synth.v"
odb = "build/flow-chan/results/asap7/lecc_chan/base/6_final.odb"
gds = "build/flow-chan/results/asap7/lecc_chan/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lecc_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lecc_chan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.sv"]
