module lecc_log
  import lecc_pkg::*;
(
  input  logic                          clk_reg,
  input  logic                          rst,

  // channel event registers, clk_dfi
  input  logic [CHANNELS-1:0]           event_full,
  input  logic [CHANNELS*2-1:0]         event_class,
  input  logic [CHANNELS*ENTRY_W-1:0]   event_entry,
  input  logic [CHANNELS*ADDR_W-1:0]    event_addr,
  output logic [CHANNELS-1:0]           take,

  input  logic                          pop,
  output logic                          dropped,
  output logic [$clog2(LOG_DEPTH):0]    count,
  output logic [1:0]                    head_class,
  output logic [2:0]                    head_channel,
  output logic [ENTRY_W-1:0]            head_entry,
  output logic [ADDR_W-1:0]             head_addr
);

  localparam int PTR_W = $clog2(LOG_DEPTH);
  localparam int CHANNEL_W = $clog2(CHANNELS);
  localparam int RECORD_W = 2 + CHANNEL_W + ENTRY_W + ADDR_W;

  logic [CHANNEL_W-1:0] next_q;
  logic [CHANNELS-1:0]  take_q;
  logic [PTR_W-1:0]     write_ptr_q;
  logic [PTR_W-1:0]     read_ptr_q;
  logic [PTR_W:0]       count_q;
  logic [RECORD_W-1:0]  store_q [LOG_DEPTH];

  logic                 found;
  logic [CHANNEL_W-1:0] chosen;
  logic [CHANNEL_W-1:0] candidate;
  logic [RECORD_W-1:0]  record;
  logic                 room;
  logic                 push;
  logic                 pull;
  logic [RECORD_W-1:0]  head;

  // round robin from next_q
  always_comb begin
    found = 1'b0;
    chosen = next_q;
    candidate = next_q;
    for (int step = 0; step < CHANNELS; step++) begin
      if (!found && event_full[candidate]) begin
        found = 1'b1;
        chosen = candidate;
      end
      candidate = candidate + 1'b1;
    end
  end

  assign record = {event_class[chosen*2 +: 2], chosen, event_entry[chosen*ENTRY_W +: ENTRY_W], event_addr[chosen*ADDR_W +: ADDR_W]};
  assign pull = pop & (count_q != '0);
  assign room = (count_q != (PTR_W+1)'(LOG_DEPTH)) | pull;
  assign push = found & room;

  always_ff @(posedge clk_reg) begin
    if (rst) begin
      next_q <= '0;
      take_q <= '0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      take_q <= found ? (CHANNELS'(1) << chosen) : '0;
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
  assign dropped = found & ~room;
  assign count = count_q;
  assign head_class = head[RECORD_W-1 -: 2];
  assign head_channel = head[ENTRY_W+ADDR_W +: CHANNEL_W];
  assign head_entry = head[ADDR_W +: ENTRY_W];
  assign head_addr = head[ADDR_W-1:0];

endmodule
