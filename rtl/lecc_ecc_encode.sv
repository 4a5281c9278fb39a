module lecc_ecc_encode
  import lecc_ecc_pkg::*;
(
  input  logic [ECC_DATA_BITS-1:0]  data,
  output logic [ECC_CHECK_BITS-1:0] check
);

  function automatic logic [ECC_DATA_BITS-1:0] check_row(input int k);
    logic [ECC_DATA_BITS-1:0] row;
    for (int j = 0; j < ECC_DATA_BITS; j++) begin
      row[j] = ECC_COLUMNS[ECC_CHECK_BITS*j + k];
    end
    return row;
  endfunction

  for (genvar k = 0; k < ECC_CHECK_BITS; k++) begin : g_bit
    localparam logic [ECC_DATA_BITS-1:0] ROW = check_row(k);
    assign check[k] = ^(data & ROW);
  end

endmodule
