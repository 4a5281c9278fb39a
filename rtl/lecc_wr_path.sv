module lecc_wr_path
  import lecc_pkg::*;
(
  input  logic                            clk_ctl,
  input  logic                            clk_dfi,
  input  logic                            reset,
  input  logic                            ctl_last,
  input  logic                            ctl_req_ready,
  input  logic                            w0_valid,
  input  logic                            w0_write,
  input  logic [ADDR_W-1:0]               w0_addr,
  input  logic [BURST_BITS-1:0]           w0_data,
  input  logic [MASK_BITS-1:0]            w0_mask,
  input  logic [ENTRY_W-1:0]              w0_entry,
  input  logic [EXTRA_ENTRIES*ADDR_W-1:0] overflow_addr,
  output logic                            dfi_wr_valid,
  output logic [WORD_BITS-1:0]            dfi_wr_data,
  output logic [SIDE_BITS-1:0]            dfi_wr_side,
  output logic                            rb_wr_en,
  output logic [ROW_W-1:0]                rb_wr_row,
  output logic [ROW_BITS-1:0]             rb_wr_data,
  input  logic [ROW_BITS-1:0]             rb_rd_data,
  input  logic                            seq_hold,
  input  logic                            seq_stage,
  input  logic [ENTRY_W-1:0]              seq_entry,
  input  logic                            seq_go,
  output logic                            seq_drained,
  output logic [ADDR_W-1:0]               seq_stage_addr,
  output logic                            departure,
  output logic                            active
);

  localparam int WORD_SIDE = WORD_BITS + SIDE_BITS;
  // overflow index for EXTRA_ENTRIES = 8
  localparam int OVERFLOW_W = 3;

  logic [1:0][WORD_BITS-1:0] lane_data;
  logic [1:0][15:0]          lane_mask;
  logic [1:0][7:0]           lane_check;
  logic [1:0][7:0]           lane_crc;

  logic                      w1_valid;
  logic [ENTRY_W-1:0]        w1_entry;
  logic [ADDR_W-1:0]         w1_addr;
  logic [WORD_SIDE-1:0]      w1_word0;
  logic [WORD_SIDE-1:0]      w1_word1;

  logic                      send_word0;
  logic                      send_word1;
  logic [1:0]                go_delay;
  logic                      replay_word0;
  logic                      replay_word1;
  logic                      to_overflow;
  logic                      overflow_write;
  logic [OVERFLOW_W-1:0]     overflow_index;
  logic [1:0][WORD_SIDE-1:0] overflow_row [EXTRA_ENTRIES];

  logic [2:0]                stage_delay;
  logic                      stage_overflow;
  logic [OVERFLOW_W-1:0]     stage_index;
  logic [WORD_SIDE-1:0]      stage_word0;
  logic [WORD_SIDE-1:0]      stage_word1;
  logic                      pending;

  // lanes of the burst
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar beat = 0; beat < 16; beat++) begin : g_beat
      assign lane_data[lane][8*beat +: 8] = w0_data[16*beat + 8*lane +: 8];
      assign lane_mask[lane][beat] = w0_mask[2*beat + lane];
    end

    lecc_ecc_encode u_ecc (
      .data  (lane_data[lane]),
      .check (lane_check[lane])
    );

    lecc_crc8 u_crc (
      .data (lane_data[lane]),
      .mask (lane_mask[lane]),
      .crc  (lane_crc[lane])
    );
  end

  // W1, encoded burst
  always_ff @(posedge clk_ctl) begin
    if (reset)
      w1_valid <= 1'b0;
    else
      w1_valid <= w0_valid & w0_write;
  end

  always_ff @(posedge clk_ctl) begin
    if (w0_valid && w0_write) begin
      w1_entry <= w0_entry;
      w1_addr <= w0_addr;
      w1_word0 <= {lane_check[1], lane_check[0], w0_mask[15:0], w0_data[WORD_BITS-1:0]};
      w1_word1 <= {lane_crc[1], lane_crc[0], w0_mask[31:16], w0_data[BURST_BITS-1:WORD_BITS]};
    end
  end

  // DFI output, word 0 on the clk_dfi edge after W1 and word 1 on the next
  assign send_word0 = w1_valid & ~ctl_last;
  assign send_word1 = w1_valid & ctl_last;
  assign replay_word0 = go_delay[1];
  assign departure = send_word0 | replay_word0;

  always_ff @(posedge clk_dfi) begin
    if (reset) begin
      dfi_wr_valid <= 1'b0;
      go_delay <= '0;
      replay_word1 <= 1'b0;
    end else begin
      dfi_wr_valid <= w1_valid | replay_word0 | replay_word1;
      go_delay <= {go_delay[0], seq_go};
      replay_word1 <= replay_word0;
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (replay_word0)
      {dfi_wr_side, dfi_wr_data} <= stage_word0;
    else if (replay_word1)
      {dfi_wr_side, dfi_wr_data} <= stage_word1;
    else if (send_word0)
      {dfi_wr_side, dfi_wr_data} <= w1_word0;
    else if (send_word1)
      {dfi_wr_side, dfi_wr_data} <= w1_word1;
  end

  // retry rows, written with the DFI words
  // Entries past WINDOW_DEPTH keep their rows here instead of in the SRAM.
  assign to_overflow = w1_entry >= ENTRY_W'(WINDOW_DEPTH);

  always_ff @(posedge clk_dfi) begin
    if (reset) begin
      rb_wr_en <= 1'b0;
      overflow_write <= 1'b0;
    end else begin
      rb_wr_en <= w1_valid & ~to_overflow;
      overflow_write <= w1_valid & to_overflow;
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (w1_valid) begin
      rb_wr_row <= {w1_entry[ROW_W-2:0], ctl_last};
      overflow_index <= OVERFLOW_W'(w1_entry - ENTRY_W'(WINDOW_DEPTH));
      rb_wr_data <= {w1_addr, ctl_last ? w1_word1 : w1_word0};
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (overflow_write)
      overflow_row[overflow_index][rb_wr_row[0]] <= rb_wr_data[WORD_SIDE-1:0];
  end

  // replay staging
  // Row 2e is on rb_rd_data at the second clk_dfi edge after seq_stage is
  // sampled and row 2e+1 at the third.
  always_ff @(posedge clk_dfi) begin
    if (reset)
      stage_delay <= '0;
    else
      stage_delay <= {stage_delay[1:0], seq_stage};
  end

  always_ff @(posedge clk_dfi) begin
    if (seq_stage) begin
      stage_overflow <= seq_entry >= ENTRY_W'(WINDOW_DEPTH);
      stage_index <= OVERFLOW_W'(seq_entry - ENTRY_W'(WINDOW_DEPTH));
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (stage_delay[1]) begin
      stage_word0 <= stage_overflow ? overflow_row[stage_index][0] : rb_rd_data[WORD_SIDE-1:0];
      seq_stage_addr <= stage_overflow ? overflow_addr[stage_index*ADDR_W +: ADDR_W] : rb_rd_data[ROW_BITS-1:WORD_SIDE];
    end
    if (stage_delay[2])
      stage_word1 <= stage_overflow ? overflow_row[stage_index][1] : rb_rd_data[WORD_SIDE-1:0];
  end

  // drained once the hold has closed the request port and nothing is left to send or store
  assign pending = (w0_valid & w0_write) | w1_valid | dfi_wr_valid | rb_wr_en | overflow_write | (go_delay != '0) | replay_word1;

  always_ff @(posedge clk_dfi) begin
    if (reset)
      seq_drained <= 1'b0;
    else
      seq_drained <= seq_hold & ~ctl_req_ready & ~pending;
  end

  assign active = pending | (stage_delay != '0);

endmodule
