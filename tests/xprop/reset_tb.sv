`timescale 1ps / 1fs

module reset_tb;

  localparam int CHANNELS = 8;
  localparam int CHAINS = 36;
  localparam real PERIOD = 937.5;

  logic clk_dfi = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_n = 1'b0;
  logic checking = 1'b0;
  int reset_cycles;
  int settle_cycles;
  int idle_cycles;
  int cycle = 0;
  int release_cycle;
  int failures = 0;

  logic [CHAINS-1:0] scan_out;
  logic [CHANNELS-1:0] ctl_req_ready;
  logic [CHANNELS-1:0] ctl_rd_grant;
  logic [CHANNELS-1:0] ctl_rsp_valid;
  logic [CHANNELS-1:0] ctl_rpl_valid;
  logic [CHANNELS-1:0] dfi_wr_valid;
  logic reg_ack;
  logic [1:0] clk_phase;

  // clk_dfi at 1066.7 MHz, clk_scan at 100 MHz
  always #(PERIOD / 2) clk_dfi = ~clk_dfi;
  always #5000 clk_scan = ~clk_scan;

  // valids low, data unknown, test pins low
  lecc_top dut (
    .clk_dfi       (clk_dfi),
    .clk_scan      (clk_scan),
    .rst_dfi_n     (rst_n),
    .rst_ctl_n     (rst_n),
    .rst_reg_n     (rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({CHAINS{1'b0}}),
    .scan_out      (scan_out),
    .clk_phase     (clk_phase),
    .ctl_req_valid ({CHANNELS{1'b0}}),
    .ctl_req_ready (ctl_req_ready),
    .ctl_req_write ({CHANNELS{1'bx}}),
    .ctl_req_addr  ({CHANNELS * 28{1'bx}}),
    .ctl_req_wdata ({CHANNELS * 256{1'bx}}),
    .ctl_req_wmask ({CHANNELS * 32{1'bx}}),
    .ctl_rd_grant  (ctl_rd_grant),
    .ctl_rsp_valid (ctl_rsp_valid),
    .ctl_rsp_rdata (),
    .ctl_rsp_err   (),
    .ctl_rpl_valid (ctl_rpl_valid),
    .ctl_rpl_ready ({CHANNELS{1'b0}}),
    .ctl_rpl_addr  (),
    .dfi_wr_valid  (dfi_wr_valid),
    .dfi_wr_data   (),
    .dfi_wr_side   (),
    .dfi_rd_valid  ({CHANNELS{1'b0}}),
    .dfi_rd_data   ({CHANNELS * 128{1'bx}}),
    .dfi_rd_check  ({CHANNELS * 16{1'bx}}),
    .dfi_wr_err    ({CHANNELS{1'b0}}),
    .reg_req       (1'b0),
    .reg_write     (1'bx),
    .reg_addr      ({16{1'bx}}),
    .reg_wdata     ({32{1'bx}}),
    .reg_ack       (reg_ack),
    .reg_rdata     ()
  );

  task automatic check(input string name, input logic [CHANNELS-1:0] value);
    if (checking && failures == 0 && $isunknown(value)) begin
      $display("first unknown: %s = %b at %0t, clk_dfi cycle %0d after the release", name, value, $realtime,
               cycle - release_cycle);
      failures++;
    end
  endtask

  task automatic check_all;
    check("ctl_req_ready", ctl_req_ready);
    check("ctl_rd_grant", ctl_rd_grant);
    check("ctl_rsp_valid", ctl_rsp_valid);
    check("ctl_rpl_valid", ctl_rpl_valid);
    check("dfi_wr_valid", dfi_wr_valid);
    check("reg_ack", {{CHANNELS - 1{1'b0}}, reg_ack});
    check("clk_phase", {{CHANNELS - 2{1'b0}}, clk_phase});
  endtask

  always @(posedge clk_dfi) cycle <= cycle + 1;

  // every change of a control output, and every half cycle
  always @(ctl_req_ready or ctl_rd_grant or ctl_rsp_valid or ctl_rpl_valid or dfi_wr_valid or reg_ack or clk_phase)
    check_all();
  always @(clk_dfi) check_all();

  initial begin
    $timeformat(-12, 1, " ps", 0);
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 32;
    if (!$value$plusargs("settle_cycles=%d", settle_cycles)) settle_cycles = 16;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 400;

    // the three resets together, released away from a clock edge
    repeat (reset_cycles) @(posedge clk_dfi);
    #(PERIOD / 4);
    rst_n = 1'b1;
    release_cycle = cycle;

    repeat (settle_cycles) @(posedge clk_dfi);
    #(PERIOD / 4);
    checking = 1'b1;
    check_all();

`ifdef FORCE_X
    // self-test: one flop behind a control output loses its value
    if ($test$plusargs("force_x")) begin
      repeat (20) @(posedge clk_dfi);
      `include "force_x.vh"
    end
`endif

    repeat (idle_cycles) @(posedge clk_dfi);
    #(PERIOD / 4);
    $display("reset %0d, settle %0d, idle %0d clk_dfi cycles", reset_cycles, settle_cycles, idle_cycles);
    if (failures == 0) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end

endmodule
