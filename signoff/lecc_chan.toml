include = "signoff/lecc_chan.limits.toml"
design = "designs/lecc_chan.json"

# clk_ctl is clk_dfi gated on every second edge at the top, so the two keep a fixed phase
related_clocks = [["clk_ctl", "clk_dfi"]]

[files]
synth = "build/flow-chan/results/asap7/lecc_chan/base/1_2_yosys.v"
odb = "build/flow-chan/results/asap7/lecc_chan/base/6_final.odb"
gds = "build/flow-chan/results/asap7/lecc_chan/base/6_final.gds"

# the partition alone, for what the top's sequencer never shows at its ports
[[extra_bench]]
top = "lecc_chan_tb"
files = ["tb/lecc_chan_tb.sv"]
plusargs = ["+test=window_full"]

[[mode]]
name = "func"
sdc = ["constraints/lecc_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lecc_chan_shift.sdc"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock branch to another"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.sv"]

# port budgets of the partition, derived from the top's in the constraints
[[timing.port]]
name = "*"
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "dfi_*"
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]

[[timing.port]]
name = "rb_rd_data*"
modes = ["func"]
input_ns = [0.0, 0.31]

[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "ev_*"
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "cnt_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "busy"
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "wlat*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
