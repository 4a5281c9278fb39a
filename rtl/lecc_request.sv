module lecc_request
  import lecc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  ctl_req_valid,
  output logic                  ctl_req_ready,
  input  logic                  ctl_req_write,
  input  logic [ADDR_W-1:0]     ctl_req_addr,
  input  logic [BURST_BITS-1:0] ctl_req_wdata,
  input  logic [MASK_BITS-1:0]  ctl_req_wmask,
  input  logic                  seq_hold,
  input  logic [ENTRY_W-1:0]    ring_used,
  input  logic [ENTRY_W-1:0]    ring_tail,
  input  logic [2:0]            queue_count,
  output logic                  accept_read,
  output logic                  w0_valid,
  output logic                  w0_write,
  output logic [ADDR_W-1:0]     w0_addr,
  output logic [BURST_BITS-1:0] w0_data,
  output logic [MASK_BITS-1:0]  w0_mask,
  output logic [ENTRY_W-1:0]    w0_entry
);

  logic accept;
  logic accept_write;
  logic ring_room;
  logic queue_room;

  assign accept = ctl_req_valid & ctl_req_ready;
  assign accept_write = accept & ctl_req_write;
  assign accept_read = accept & ~ctl_req_write;

  // room for one more request after this edge
  // The ring count already holds every write accepted before this edge. Grants
  // are not credited, which costs nothing while reads are granted promptly.
  assign ring_room = accept_write ? (ring_used <= ENTRY_W'(ENTRIES - 2)) : (ring_used <= ENTRY_W'(ENTRIES - 1));
  assign queue_room = accept_read ? (queue_count <= 3'(READ_QUEUE - 2)) : (queue_count <= 3'(READ_QUEUE - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_req_ready <= 1'b0;
      w0_valid <= 1'b0;
    end else begin
      ctl_req_ready <= ~seq_hold & ring_room & queue_room;
      w0_valid <= accept;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (accept) begin
      w0_write <= ctl_req_write;
      w0_addr <= ctl_req_addr;
      w0_entry <= ring_tail;
    end
    if (accept_write) begin
      w0_data <= ctl_req_wdata;
      w0_mask <= ctl_req_wmask;
    end
  end

endmodule
