{
 "top": "lecc_top",
 "files": [
  "rtl/lecc_pkg.sv",
  "rtl/lecc_ecc_pkg.sv",
  "rtl/lecc_clk_gate.sv",
  "rtl/lecc_chan_clock.sv",
  "rtl/lecc_request.sv",
  "rtl/lecc_tracker.sv",
  "rtl/lecc_read_queue.sv",
  "rtl/lecc_rd_fifo.sv",
  "rtl/lecc_wr_path.sv",
  "rtl/lecc_rd_path.sv",
  "rtl/lecc_ecc_encode.sv",
  "rtl/lecc_ecc_decode.sv",
  "rtl/lecc_crc8.sv",
  "rtl/lecc_chan.sv",
  "rtl/lecc_sync.sv",
  "rtl/lecc_clk_mux.sv",
  "rtl/lecc_clk_div.sv",
  "rtl/lecc_rst.sv",
  "rtl/lecc_rb_ram.sv",
  "rtl/lecc_seq.sv",
  "rtl/lecc_retry.sv",
  "rtl/lecc_log.sv",
  "rtl/lecc_regs.sv",
  "rtl/lecc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_dfi",
   "period_ns": 0.9375,
   "target_ns": 0.9375
  },
  {
   "port": "clk_scan",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_dfi_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ctl_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lecc_tb",
  "files": [
   "tb/lecc_tb_pkg.sv",
   "tb/lecc_tb_ctl.sv",
   "tb/lecc_tb_phy.sv",
   "tb/lecc_tb_score.sv",
   "tb/lecc_tb_reg.sv",
   "tb/lecc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "timescale": "1ns/1ps",
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=raw",
   "+test=replay",
   "+test=replay_full",
   "+test=replay_late",
   "+test=flags",
   "+test=reset_alone",
   "+test=reset_min",
   "+test=shift",
   "+test=ecc",
   "+test=saturate",
   "+test=registers"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/lecc_model.py",
 "macros": [
  "fakeregfile_128x64",
  "lecc_chan"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lecc_top/config.mk",
  "sdc": [
   "constraints/lecc_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "channel_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}