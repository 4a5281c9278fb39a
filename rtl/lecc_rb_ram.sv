module lecc_rb_ram (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data
);

  // whole rows are written, so the bit mask is constant
  fakeregfile_128x64 u_macro (
    .rclk      (rclk),
    .wclk      (wclk),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
