module lecc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    stage_q <= d;
    sync_q <= stage_q;
  end

  assign q = sync_q;

endmodule
