`timescale 1ns / 1ps

module flush_tb;

  localparam int CHANNELS = 8;
  localparam int CHAINS = 36;
  localparam int MAX_LENGTH = 4096;
  localparam int WINDOW = 1024;
  localparam int CYCLES = 2 * MAX_LENGTH + WINDOW;

  logic clk_scan = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] lfsr [CHAINS];
  int length [CHAINS];
  logic inverted [CHAINS];
  int expected_flops;
  int failures;
  int total;

  // shift mode at 100 MHz
  always #5 clk_scan = ~clk_scan;

  lecc_top dut (
    .clk_dfi       (1'b0),
    .clk_scan      (clk_scan),
    .rst_dfi_n     (1'b1),
    .rst_ctl_n     (1'b1),
    .rst_reg_n     (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .clk_phase     (),
    .ctl_req_valid ('0),
    .ctl_req_ready (),
    .ctl_req_write ('0),
    .ctl_req_addr  ('0),
    .ctl_req_wdata ('0),
    .ctl_req_wmask ('0),
    .ctl_rd_grant  (),
    .ctl_rsp_valid (),
    .ctl_rsp_rdata (),
    .ctl_rsp_err   (),
    .ctl_rpl_valid (),
    .ctl_rpl_ready ('0),
    .ctl_rpl_addr  (),
    .dfi_wr_valid  (),
    .dfi_wr_data   (),
    .dfi_wr_side   (),
    .dfi_rd_valid  ('0),
    .dfi_rd_data   ('0),
    .dfi_rd_check  ('0),
    .dfi_wr_err    ('0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (),
    .reg_rdata     ()
  );

  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // the delay and polarity that reproduce every bit seen from the first one the chain can deliver
  function automatic int match_delay(int chain, logic polarity);
    for (int delay = 1; delay < MAX_LENGTH; delay++) begin
      int cycle;
      for (cycle = delay; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ polarity)) break;
      end
      if (cycle == CYCLES) return delay;
    end
    return 0;
  endfunction

  initial begin
    if (!$value$plusargs("flops=%d", expected_flops)) expected_flops = -1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // zeros for one full length, then a pseudo-random pattern on every chain
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_scan);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < MAX_LENGTH) begin
          sent[cycle][chain] = 1'b0;
        end else begin
          sent[cycle][chain] = lfsr[chain][0];
          lfsr[chain] = lfsr_next(lfsr[chain]);
        end
      end
      scan_in = sent[cycle];
    end

    // the level left by the zeros gives each chain's polarity
    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      inverted[chain] = seen[MAX_LENGTH - 1][chain];
      length[chain] = $isunknown(inverted[chain]) ? 0 : match_delay(chain, inverted[chain]);
      total += length[chain];
      if (length[chain] == 0) begin
        $display("chain %0d: FAIL, the pattern did not arrive intact (level after flush %b)", chain, inverted[chain]);
        failures++;
      end else begin
        $display("chain %0d: length %0d, %s", chain, length[chain], inverted[chain] ? "inverted" : "not inverted");
      end
      // each scan flop drives its successor from QN, and the latches and buffers do not invert
      if (length[chain] != 0 && inverted[chain] != length[chain][0]) begin
        $display("chain %0d: FAIL, polarity does not follow the %0d inverting flops", chain, length[chain]);
        failures++;
      end
    end

    // every partition carries the same chains
    for (int chain = 0; chain < 4; chain++) begin
      for (int channel = 1; channel < CHANNELS; channel++) begin
        if (length[4 * channel + chain] != length[chain]) begin
          $display("chain %0d: length %0d differs from chain %0d", 4 * channel + chain, length[4 * channel + chain], chain);
          failures++;
        end
      end
    end

    $display("scan flops on chains %0d, in the netlists %0d", total, expected_flops);
    if (expected_flops >= 0 && total != expected_flops) begin
      $display("FAIL: the chains do not hold as many flops as the netlists");
      failures++;
    end

    if (failures == 0) $display("FLUSH PASS");
    else $display("FLUSH FAIL %0d", failures);
    $finish;
  end

endmodule
