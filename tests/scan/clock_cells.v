// Blocking assignments keep the gated clock in the same time step as its source, so flops on a
// gated branch never see data that was launched by the same edge on another branch.
module icg_model (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

// transparent while CLK is low
module lockup_latch_model (
  input  CLK,
  input  D,
  output Q
);

  reg state;

  always @*
    if (!CLK)
      state = D;

  assign Q = state;

endmodule
