module lecc_ecc_decode
  import lecc_ecc_pkg::*;
(
  input  logic [ECC_CHECK_BITS-1:0] syndrome,
  input  logic [ECC_DATA_BITS-1:0]  data,
  output logic [ECC_DATA_BITS-1:0]  corrected,
  output logic                      corrected_error,
  output logic                      uncorrectable
);

  logic [ECC_DATA_BITS-1:0] flip;
  logic data_error;
  logic check_error;

  // data bit in error
  for (genvar j = 0; j < ECC_DATA_BITS; j++) begin : g_bit
    assign flip[j] = syndrome == ECC_COLUMNS[ECC_CHECK_BITS*j +: ECC_CHECK_BITS];
  end

  assign corrected = data ^ flip;
  assign data_error = |flip;

  // a single check bit in error leaves the data alone
  assign check_error = (syndrome != '0) & ((syndrome & (syndrome - 1'b1)) == '0);

  assign corrected_error = data_error | check_error;
  assign uncorrectable = (syndrome != '0) & ~corrected_error;

endmodule
