module lecc_chan_clock (
  input  logic clk_dfi,
  input  logic clk_ctl,
  input  logic reset,
  input  logic scan_mode,
  input  logic wake,
  input  logic request,
  output logic ctl_last,
  output logic clk_dfi_gated,
  output logic clk_ctl_gated
);

  logic       ctl_toggle;
  logic       ctl_seen;
  logic [1:0] linger;
  logic       enable;
  logic       enable_ctl;

  // clk_ctl phase seen from clk_dfi
  // ctl_last is high in the clk_dfi cycle that ends on a clk_ctl edge. These
  // flops stay on the free clocks, so the phase is right at the first gated edge.
  always_ff @(posedge clk_ctl) begin
    if (reset)
      ctl_toggle <= 1'b0;
    else
      ctl_toggle <= ~ctl_toggle;
  end

  always_ff @(posedge clk_dfi) begin
    if (reset) begin
      ctl_seen <= 1'b0;
      ctl_last <= 1'b0;
    end else begin
      ctl_seen <= ctl_toggle;
      ctl_last <= ctl_toggle ^ ctl_seen;
    end
  end

  // gate enable
  // The gates stay open three clk_dfi edges after the last activity, so that
  // status registers (ready, busy, drained) settle before the clocks stop.
  always_ff @(posedge clk_dfi) begin
    if (wake)
      linger <= 2'd3;
    else if (linger != 2'd0)
      linger <= linger - 2'd1;
  end

  assign enable = wake | (linger != 2'd0);

  // a request opens clk_ctl on the edge that accepts it, clk_dfi follows from W0
  assign enable_ctl = enable | request;

  lecc_clk_gate u_gate_dfi (
    .clk         (clk_dfi),
    .enable      (enable),
    .test_enable (scan_mode),
    .clk_gated   (clk_dfi_gated)
  );

  lecc_clk_gate u_gate_ctl (
    .clk         (clk_ctl),
    .enable      (enable_ctl),
    .test_enable (scan_mode),
    .clk_gated   (clk_ctl_gated)
  );

endmodule
