module lecc_tb_reg
  import lecc_tb_pkg::*;
(
  input  logic        clk_dfi,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int ack_due;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    ack_due = -1;
  end

  task automatic wait_reg_edge();
    do
      @(negedge clk_dfi);
    while (!reg_edge);
  endtask

  // one request; acked is 0 when no acknowledge came at its edge
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit acked, input bit may_be_refused = 1'b0);
    wait_reg_edge();
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    wait_reg_edge();
    reg_req <= 1'b0;
    reg_write <= 1'($urandom);
    reg_addr <= 16'($urandom);
    reg_wdata <= $urandom;
    ack_due = cycle + 4 * REG_ACK_EDGES;
    repeat (REG_ACK_EDGES)
      wait_reg_edge();
    acked = (reg_ack === 1'b1);
    rdata = reg_rdata;
    if (!acked && !may_be_refused)
      fail($sformatf("no register acknowledge for %s of %h", write ? "write" : "read", addr));
    if (acked && write && rdata !== 32'h0)
      fail($sformatf("register write of %h acknowledged with data %h", addr, rdata));
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata);
    bit acked;
    access(1'b0, addr, 32'h0, rdata, acked);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit acked;
    access(1'b1, addr, wdata, rdata, acked);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] rdata;
    read(addr, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, rdata, expected, mask));
  endtask

  // acknowledge only at its edge, one cycle long
  always @(negedge clk_dfi) begin
    if (checks_on && phase_known && reg_edge) begin
      if (reg_ack === 1'b1) begin
        if (cycle != ack_due)
          fail($sformatf("register acknowledge at %0d, expected at %0d", cycle, ack_due));
      end else if (reg_ack !== 1'b0) begin
        fail("register acknowledge unknown");
      end
    end
  end

endmodule
