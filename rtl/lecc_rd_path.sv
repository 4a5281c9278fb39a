module lecc_rd_path
  import lecc_pkg::*;
(
  input  logic                  clk_dfi,
  input  logic                  clk_ctl,
  input  logic                  reset,
  input  logic                  ctl_last,
  input  logic                  dfi_rd_valid,
  input  logic [WORD_BITS-1:0]  dfi_rd_data,
  input  logic [15:0]           dfi_rd_check,
  output logic                  ctl_rsp_valid,
  output logic [BURST_BITS-1:0] ctl_rsp_rdata,
  output logic                  ctl_rsp_err,
  input  logic                  cnt_clear,
  output logic [4*COUNT_W-1:0]  cnt_value,
  input  logic [ADDR_W-1:0]     read_addr,
  output logic                  read_done,
  output logic                  ev_valid,
  output logic                  ev_uncorrectable,
  output logic [ADDR_W-1:0]     ev_addr,
  output logic                  active
);

  logic                      second_word;
  logic [WORD_BITS-1:0]      rd_word0;
  logic [15:0]               rd_check;
  logic                      r1_valid;
  logic [WORD_BITS-1:0]      r1_word0;
  logic [WORD_BITS-1:0]      r1_word1;
  logic [15:0]               r1_check;
  logic [BURST_BITS-1:0]     burst;
  logic [1:0][WORD_BITS-1:0] lane_data;
  logic [1:0][7:0]           lane_check;
  logic [1:0][7:0]           syndrome_next;
  logic                      r2_valid;
  logic [1:0][7:0]           syndrome;
  logic [1:0][WORD_BITS-1:0] lane_corrected;
  logic [BURST_BITS-1:0]     burst_corrected;
  logic [1:0]                lane_ce;
  logic [1:0]                lane_ue;
  logic                      r3_valid;
  logic [BURST_BITS-1:0]     r3_data;
  logic [1:0]                r3_ce;
  logic [1:0]                r3_ue;
  logic                      rsp_pending;
  logic [3:0]                count_event;
  logic [COUNT_W-1:0]        count [4];

  // R0 and R1, the two DFI words
  always_ff @(posedge clk_dfi) begin
    if (reset) begin
      second_word <= 1'b0;
      r1_valid <= 1'b0;
    end else begin
      second_word <= dfi_rd_valid & ~second_word;
      r1_valid <= dfi_rd_valid & second_word;
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (dfi_rd_valid && !second_word) begin
      rd_word0 <= dfi_rd_data;
      rd_check <= dfi_rd_check;
    end
    if (dfi_rd_valid && second_word) begin
      r1_word0 <= rd_word0;
      r1_word1 <= dfi_rd_data;
      r1_check <= rd_check;
    end
  end

  // lanes of the burst
  assign burst = {r1_word1, r1_word0};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar beat = 0; beat < 16; beat++) begin : g_beat
      assign lane_data[lane][8*beat +: 8] = burst[16*beat + 8*lane +: 8];
      assign burst_corrected[16*beat + 8*lane +: 8] = lane_corrected[lane][8*beat +: 8];
    end

    lecc_ecc_encode u_ecc (
      .data  (lane_data[lane]),
      .check (lane_check[lane])
    );

    assign syndrome_next[lane] = lane_check[lane] ^ r1_check[8*lane +: 8];

    lecc_ecc_decode u_decode (
      .syndrome        (syndrome[lane]),
      .data            (lane_data[lane]),
      .corrected       (lane_corrected[lane]),
      .corrected_error (lane_ce[lane]),
      .uncorrectable   (lane_ue[lane])
    );
  end

  // R2 syndromes, R3 corrected burst
  // R1 holds the burst through R3, since the next burst's second word comes
  // no earlier than the R3 edge.
  always_ff @(posedge clk_dfi) begin
    if (reset) begin
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      rsp_pending <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      rsp_pending <= r2_valid | (rsp_pending & ~ctl_last);
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (r1_valid)
      syndrome <= syndrome_next;
    if (r2_valid) begin
      r3_data <= burst_corrected;
      r3_ce <= lane_ce;
      r3_ue <= lane_ue;
    end
  end

  // error counters, saturating
  assign count_event = {r3_ue, r3_ce} & {4{r3_valid}};

  // an increment at the clearing edge is counted
  always_ff @(posedge clk_dfi) begin
    for (int i = 0; i < 4; i++) begin
      if (reset)
        count[i] <= '0;
      else if (cnt_clear)
        count[i] <= COUNT_W'(count_event[i]);
      else if (count_event[i] && count[i] != '1)
        count[i] <= count[i] + 1'b1;
    end
  end

  assign cnt_value = {count[3], count[2], count[1], count[0]};

  // error event with the read's address
  assign read_done = r3_valid;

  always_ff @(posedge clk_dfi) begin
    if (reset) begin
      ev_valid <= 1'b0;
      ev_uncorrectable <= 1'b0;
    end else begin
      ev_valid <= r3_valid & ((r3_ce | r3_ue) != 2'b00);
      if (r3_valid)
        ev_uncorrectable <= r3_ue != 2'b00;
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (r3_valid)
      ev_addr <= read_addr;
  end

  // response on the first clk_ctl edge after R3
  always_ff @(posedge clk_ctl) begin
    if (reset) begin
      ctl_rsp_valid <= 1'b0;
      ctl_rsp_err <= 1'b0;
    end else begin
      ctl_rsp_valid <= rsp_pending;
      if (rsp_pending)
        ctl_rsp_err <= r3_ue != 2'b00;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (rsp_pending)
      ctl_rsp_rdata <= r3_data;
  end

  assign active = second_word | r1_valid | r2_valid | r3_valid | rsp_pending | ctl_rsp_valid;

endmodule
