module lecc_read_queue
  import lecc_pkg::*;
(
  input  logic               clk_ctl,
  input  logic               clk_dfi,
  input  logic               reset,
  input  logic               ctl_last,
  input  logic               accept_read,
  input  logic [ADDR_W-1:0]  ctl_req_addr,
  input  logic               w0_valid,
  input  logic               w0_write,
  input  logic [ENTRIES-1:0] read_hold,
  input  logic [ENTRIES-1:0] retire_hot,
  output logic [2:0]         count,
  output logic               ctl_rd_grant,
  output logic [ADDR_W-1:0]  grant_addr
);

  // slot index for READ_QUEUE = 4
  localparam int SLOT_W = 2;

  logic [ADDR_W-1:0]     slot_addr [READ_QUEUE];
  // packed, so that synthesis keeps every slot's mask in flops
  logic [READ_QUEUE-1:0][ENTRIES-1:0] slot_hold;
  logic [READ_QUEUE-1:0] slot_clear;
  logic [SLOT_W-1:0]     head;
  logic [SLOT_W-1:0]     tail;
  logic [SLOT_W-1:0]     compare_slot;
  logic                  grant;
  logic                  compare;

  // grant, oldest read first
  for (genvar s = 0; s < READ_QUEUE; s++) begin : g_slot
    assign slot_clear[s] = slot_hold[s] == '0;
  end

  assign grant = (count != 3'd0) & slot_clear[head];

  always_ff @(posedge clk_ctl) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      ctl_rd_grant <= 1'b0;
    end else begin
      ctl_rd_grant <= grant;
      if (grant)
        head <= head + 1'b1;
      if (accept_read)
        tail <= tail + 1'b1;
      count <= count + 3'(accept_read) - 3'(grant);
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (accept_read) begin
      slot_addr[tail] <= ctl_req_addr;
      compare_slot <= tail;
    end
    if (grant)
      grant_addr <= slot_addr[head];
  end

  // wait masks
  // A read in the request register is compared on the clk_dfi edge after its
  // acceptance. Its mask then loses each entry as that entry retires.
  assign compare = w0_valid & ~w0_write & ~ctl_last;

  always_ff @(posedge clk_dfi) begin
    for (int s = 0; s < READ_QUEUE; s++) begin
      if (compare && compare_slot == SLOT_W'(s))
        slot_hold[s] <= read_hold;
      else
        slot_hold[s] <= slot_hold[s] & ~retire_hot;
    end
  end

endmodule
