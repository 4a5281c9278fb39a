module lecc_crc8
  import lecc_pkg::*;
(
  input  logic [WORD_BITS-1:0] data,
  input  logic [15:0]          mask,
  output logic [7:0]           crc
);

  localparam int MESSAGE_BITS = WORD_BITS + 16;
  localparam logic [7:0] POLYNOMIAL = 8'h07;

  // bit k of the remainder as a parity over the message, bit 0 shifted in first
  function automatic logic [MESSAGE_BITS-1:0] remainder_row(input logic [2:0] k);
    logic [MESSAGE_BITS-1:0] row;
    logic [7:0] state;
    for (int i = 0; i < MESSAGE_BITS; i++) begin
      state = POLYNOMIAL;
      for (int j = i + 1; j < MESSAGE_BITS; j++) begin
        state = {state[6:0], 1'b0} ^ (state[7] ? POLYNOMIAL : 8'h00);
      end
      row[i] = state[k];
    end
    return row;
  endfunction

  logic [MESSAGE_BITS-1:0] message;

  assign message = {mask, data};

  for (genvar k = 0; k < 8; k++) begin : g_bit
    localparam logic [MESSAGE_BITS-1:0] ROW = remainder_row(3'(k));
    assign crc[k] = ^(message & ROW);
  end

endmodule
