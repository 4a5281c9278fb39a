module lecc_rd_fifo
  import lecc_pkg::*;
(
  input  logic              clk_ctl,
  input  logic              clk_dfi,
  input  logic              reset,
  input  logic              push,
  input  logic [ADDR_W-1:0] push_addr,
  input  logic              pop,
  output logic [ADDR_W-1:0] head_addr,
  output logic              outstanding
);

  // slot index for READ_OUTSTANDING = 32
  localparam int INDEX_W = 5;

  logic [ADDR_W-1:0] slot [READ_OUTSTANDING];
  logic [INDEX_W:0]  write_ptr;
  logic [INDEX_W:0]  read_ptr;

  // push on clk_ctl, one cycle after the grant
  always_ff @(posedge clk_ctl) begin
    if (reset)
      write_ptr <= '0;
    else if (push)
      write_ptr <= write_ptr + 1'b1;
  end

  always_ff @(posedge clk_ctl) begin
    if (push)
      slot[write_ptr[INDEX_W-1:0]] <= push_addr;
  end

  // pop on clk_dfi, in DFI return order
  always_ff @(posedge clk_dfi) begin
    if (reset)
      read_ptr <= '0;
    else if (pop)
      read_ptr <= read_ptr + 1'b1;
  end

  assign head_addr = slot[read_ptr[INDEX_W-1:0]];
  assign outstanding = write_ptr != read_ptr;

endmodule
