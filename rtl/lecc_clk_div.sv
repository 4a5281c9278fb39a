module lecc_clk_div (
  input  logic       clk_root,
  input  logic       scan_mode,
  input  logic       phase_load,
  output logic [1:0] phase,
  output logic       clk_dfi,
  output logic       clk_ctl,
  output logic       clk_reg
);

  logic [1:0] phase_q;

  // free-running, so clk_ctl and clk_reg keep running through every reset
  always_ff @(posedge clk_root) begin
    if (phase_load) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign phase = phase_q;

  // three identical gates so the roots leave the divider matched
  lecc_clk_gate u_gate_dfi (
    .clk         (clk_root),
    .enable      (1'b1),
    .test_enable (scan_mode),
    .clk_gated   (clk_dfi)
  );

  lecc_clk_gate u_gate_ctl (
    .clk         (clk_root),
    .enable      (phase_q[0]),
    .test_enable (scan_mode),
    .clk_gated   (clk_ctl)
  );

  lecc_clk_gate u_gate_reg (
    .clk         (clk_root),
    .enable      (&phase_q),
    .test_enable (scan_mode),
    .clk_gated   (clk_reg)
  );

endmodule
