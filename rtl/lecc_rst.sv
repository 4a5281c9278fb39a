module lecc_rst (
  input  logic clk_dfi,
  input  logic clk_ctl,
  input  logic clk_reg,
  input  logic scan_mode,
  input  logic rst_dfi_n,
  input  logic rst_ctl_n,
  input  logic rst_reg_n,
  output logic rst_dfi,
  output logic rst_ctl,
  output logic rst_reg,
  output logic rst_full,
  output logic phase_load
);

  logic dfi_released;
  logic ctl_released;
  logic reg_released;
  logic dfi_reset_q;
  logic dfi_reset;
  logic ctl_pin_released;
  logic reg_pin_released;
  logic others_reset_q;

  // assertion and release both pass the synchronisers
  lecc_sync u_sync_dfi (
    .clk (clk_dfi),
    .d   (rst_dfi_n),
    .q   (dfi_released)
  );

  lecc_sync u_sync_ctl (
    .clk (clk_ctl),
    .d   (rst_ctl_n),
    .q   (ctl_released)
  );

  lecc_sync u_sync_reg (
    .clk (clk_reg),
    .d   (rst_reg_n),
    .q   (reg_released)
  );

  // full-reset test on clk_dfi alone, so it does not depend on the divided clocks it restarts
  lecc_sync u_sync_ctl_dfi (
    .clk (clk_dfi),
    .d   (rst_ctl_n),
    .q   (ctl_pin_released)
  );

  lecc_sync u_sync_reg_dfi (
    .clk (clk_dfi),
    .d   (rst_reg_n),
    .q   (reg_pin_released)
  );

  // one more stage, so the divider loads its phase on the release edge itself
  always_ff @(posedge clk_dfi) begin
    dfi_reset_q <= ~dfi_released;
    others_reset_q <= ~ctl_pin_released & ~reg_pin_released;
  end

  assign phase_load = dfi_reset_q & dfi_released & others_reset_q;

  // scan bypass
  // rst_dfi leaves before the third stage, because every channel takes it
  // through a stage of its own that lines up with dfi_reset_q.
  assign dfi_reset = scan_mode ? ~rst_dfi_n : dfi_reset_q;
  assign rst_dfi = scan_mode ? ~rst_dfi_n : ~dfi_released;
  assign rst_ctl = scan_mode ? ~rst_ctl_n : ~ctl_released;
  assign rst_reg = scan_mode ? ~rst_reg_n : ~reg_released;

  assign rst_full = dfi_reset & rst_ctl & rst_reg;

endmodule
