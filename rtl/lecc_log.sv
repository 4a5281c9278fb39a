module lecc_log
  import lecc_pkg::*;
(
  input  logic                          clk_dfi,
  input  logic                          clk_reg,
  input  logic                          rst,

  // channel event registers, clk_dfi
  input  logic [CHANNELS-1:0]           event_full,
  input  logic [CHANNELS*2-1:0]         event_class,
  input  logic [CHANNELS*ENTRY_W-1:0]   event_entry,
  input  logic [CHANNELS*ADDR_W-1:0]    event_addr,
  input  logic [CHANNELS-1:0]           event_lost,
  output logic [CHANNELS-1:0]           take,

  input  logic                          pop,
  output logic                          dropped,
  output logic                          channel_lost,
  output logic [$clog2(LOG_DEPTH):0]    count,
  output logic [1:0]                    head_class,
  output logic [2:0]                    head_channel,
  output logic [ENTRY_W-1:0]            head_entry,
  output logic [ADDR_W-1:0]             head_addr
);

  localparam int PTR_W = $clog2(LOG_DEPTH);
  localparam int CHANNEL_W = $clog2(CHANNELS);
  localparam int RECORD_W = 2 + CHANNEL_W + ENTRY_W + ADDR_W;

  logic [CHANNELS-1:0]          copy_full_q;
  logic [CHANNELS*2-1:0]        copy_class_q;
  logic [CHANNELS*ENTRY_W-1:0]  copy_entry_q;
  logic [CHANNELS*ADDR_W-1:0]   copy_addr_q;
  logic [CHANNELS-1:0]          copy_lost_q;

  logic [CHANNEL_W-1:0] next_q;
  logic [CHANNELS-1:0]  take_q;
  logic [PTR_W-1:0]     write_ptr_q;
  logic [PTR_W-1:0]     read_ptr_q;
  logic [PTR_W:0]       count_q;
  logic [RECORD_W-1:0]  store_q [LOG_DEPTH];

  logic [2*CHANNELS-1:0] rotated;
  logic                 found;
  logic                 live;
  logic [CHANNEL_W-1:0] offset;
  logic [CHANNEL_W-1:0] chosen;
  logic [CHANNELS-1:0]  taking;
  logic [RECORD_W-1:0]  record;
  logic                 room;
  logic                 push;
  logic                 pull;
  logic [RECORD_W-1:0]  head;

  // copies of the channel event registers
  // The copies are taken on clk_reg, so the selection below has a whole clk_reg
  // cycle. The event register of a channel taken at this edge is freed only two
  // clk_dfi edges later, so its copy is cleared here and the event is never taken
  // twice. In reset nothing is taken, so the copies keep every waiting event.
  always_ff @(posedge clk_reg) begin
    copy_full_q <= event_full & ~taking;
    copy_class_q <= event_class;
    copy_entry_q <= event_entry;
    copy_addr_q <= event_addr;
  end

  // the drop flags are collected in the retry units for this clk_dfi copy
  always_ff @(posedge clk_dfi) begin
    copy_lost_q <= event_lost;
  end

  // round robin from next_q
  // The requests are rotated so that next_q comes first, and the first one set
  // is found by a priority encoder, which keeps the depth logarithmic.
  assign rotated = {copy_full_q, copy_full_q} >> next_q;
  assign found = |rotated[CHANNELS-1:0];

  always_comb begin
    offset = '0;
    for (int step = CHANNELS - 1; step >= 0; step--) begin
      if (rotated[step])
        offset = CHANNEL_W'(step);
    end
  end

  assign chosen = next_q + offset;
  assign live = found & ~rst;
  assign taking = live ? (CHANNELS'(1) << chosen) : '0;

  assign record = {copy_class_q[chosen*2 +: 2], chosen, copy_entry_q[chosen*ENTRY_W +: ENTRY_W], copy_addr_q[chosen*ADDR_W +: ADDR_W]};
  assign pull = pop & (count_q != '0);
  assign room = (count_q != (PTR_W+1)'(LOG_DEPTH)) | pull;
  assign push = live & room;

  always_ff @(posedge clk_reg) begin
    if (rst) begin
      next_q <= '0;
      take_q <= '0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      take_q <= taking;
      if (found) begin
        next_q <= chosen + 1'b1;
      end
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pull) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      count_q <= count_q + (PTR_W+1)'(push) - (PTR_W+1)'(pull);
    end
  end

  always_ff @(posedge clk_reg) begin
    if (push) begin
      store_q[write_ptr_q] <= record;
    end
  end

  // head reads 0 when the log is empty
  assign head = (count_q != '0) ? store_q[read_ptr_q] : '0;

  assign take = take_q;
  assign dropped = live & ~room;
  assign channel_lost = |copy_lost_q;
  assign count = count_q;
  assign head_class = head[RECORD_W-1 -: 2];
  assign head_channel = head[ENTRY_W+ADDR_W +: CHANNEL_W];
  assign head_entry = head[ADDR_W +: ENTRY_W];
  assign head_addr = head[ADDR_W-1:0];

endmodule
