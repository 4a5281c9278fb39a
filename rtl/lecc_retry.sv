module lecc_retry
  import lecc_pkg::*;
(
  input  logic                 clk_dfi,
  input  logic                 clk_ctl,
  input  logic                 rst,
  input  logic                 scan_mode,
  input  logic [1:0]           phase,

  // partition
  input  logic                 seq_flag,
  input  logic [ENTRY_W-1:0]   seq_flag_entry,
  input  logic                 seq_drained,
  input  logic [ENTRY_W-1:0]   seq_tail,
  input  logic [ADDR_W-1:0]    seq_stage_addr,
  output logic                 seq_hold,
  output logic                 seq_round,
  output logic                 seq_stage,
  output logic [ENTRY_W-1:0]   seq_entry,
  output logic                 seq_go,
  output logic                 seq_idle,
  input  logic                 rb_wr_en,
  input  logic [ROW_W-1:0]     rb_wr_row,
  input  logic [ROW_BITS-1:0]  rb_wr_data,
  output logic [ROW_BITS-1:0]  rb_rd_data,
  input  logic                 ev_valid,
  input  logic                 ev_uncorrectable,
  input  logic [ADDR_W-1:0]    ev_addr,
  output logic                 cnt_clear,

  // controller replay channel
  output logic                 ctl_rpl_valid,
  input  logic                 ctl_rpl_ready,
  output logic [ADDR_W-1:0]    ctl_rpl_addr,

  // register block, clk_reg registers
  input  logic                 clear_request,
  input  logic                 log_take,

  // event register
  output logic                 event_full,
  output logic [1:0]           event_class,
  output logic [ENTRY_W-1:0]   event_entry,
  output logic [ADDR_W-1:0]    event_addr,
  output logic                 event_lost
);

  localparam int RAMS = 3;
  localparam int RAM_BITS = 64;
  localparam logic [1:0] CLASS_CORRECTED = 2'd1;
  localparam logic [1:0] CLASS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] CLASS_WRITE = 2'd3;

  logic                 rb_read_enable;
  logic [ROW_W-1:0]     rb_read_row;
  logic                 rclk;
  logic                 wclk;
  logic [RAMS*RAM_BITS-1:0] write_row_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RAMS*RAM_BITS-1:0] read_row_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                 flag_event;
  logic [ENTRY_W-1:0]   flag_event_entry;
  logic [ADDR_W-1:0]    flag_event_addr;

  logic                 reg_first;
  logic                 reg_last;
  logic                 take_now;
  logic                 event_free;
  logic                 any_event;
  logic                 dropped;
  logic                 full_q;
  logic [1:0]           class_q;
  logic [ENTRY_W-1:0]   entry_q;
  logic [ADDR_W-1:0]    addr_q;
  logic                 lost_q;
  logic                 clear_q;

  // sequencer
  lecc_seq u_seq (
    .clk_dfi          (clk_dfi),
    .clk_ctl          (clk_ctl),
    .rst              (rst),
    .ctl_first_half   (~phase[0]),
    .seq_flag         (seq_flag),
    .seq_flag_entry   (seq_flag_entry),
    .seq_drained      (seq_drained),
    .seq_tail         (seq_tail),
    .seq_stage_addr   (seq_stage_addr),
    .seq_hold         (seq_hold),
    .seq_round        (seq_round),
    .seq_stage        (seq_stage),
    .seq_entry        (seq_entry),
    .seq_go           (seq_go),
    .seq_idle         (seq_idle),
    .rb_read_enable   (rb_read_enable),
    .rb_read_row      (rb_read_row),
    .flag_event       (flag_event),
    .flag_event_entry (flag_event_entry),
    .flag_event_addr  (flag_event_addr),
    .ctl_rpl_valid    (ctl_rpl_valid),
    .ctl_rpl_ready    (ctl_rpl_ready),
    .ctl_rpl_addr     (ctl_rpl_addr)
  );

  // retry buffer clocks, each port clocked only when used
  lecc_clk_gate u_gate_read (
    .clk         (clk_dfi),
    .enable      (rb_read_enable),
    .test_enable (scan_mode),
    .clk_gated   (rclk)
  );

  lecc_clk_gate u_gate_write (
    .clk         (clk_dfi),
    .enable      (rb_wr_en),
    .test_enable (scan_mode),
    .clk_gated   (wclk)
  );

  // retry buffer, row bits 191:188 written 0 and not read
  assign write_row_data = {{(RAMS * RAM_BITS - ROW_BITS){1'b0}}, rb_wr_data};
  assign rb_rd_data = read_row_data[ROW_BITS-1:0];

  lecc_rb_ram u_ram0 (
    .rclk         (rclk),
    .wclk         (wclk),
    .read_enable  (rb_read_enable),
    .read_row     (rb_read_row),
    .read_data    (read_row_data[0*RAM_BITS +: RAM_BITS]),
    .write_enable (rb_wr_en),
    .write_row    (rb_wr_row),
    .write_data   (write_row_data[0*RAM_BITS +: RAM_BITS])
  );

  lecc_rb_ram u_ram1 (
    .rclk         (rclk),
    .wclk         (wclk),
    .read_enable  (rb_read_enable),
    .read_row     (rb_read_row),
    .read_data    (read_row_data[1*RAM_BITS +: RAM_BITS]),
    .write_enable (rb_wr_en),
    .write_row    (rb_wr_row),
    .write_data   (write_row_data[1*RAM_BITS +: RAM_BITS])
  );

  lecc_rb_ram u_ram2 (
    .rclk         (rclk),
    .wclk         (wclk),
    .read_enable  (rb_read_enable),
    .read_row     (rb_read_row),
    .read_data    (read_row_data[2*RAM_BITS +: RAM_BITS]),
    .write_enable (rb_wr_en),
    .write_row    (rb_wr_row),
    .write_data   (write_row_data[2*RAM_BITS +: RAM_BITS])
  );

  // clk_reg requests act once, in the first clk_dfi cycle of the clk_reg cycle
  assign reg_first = (phase == 2'd0);
  assign reg_last = (phase == 2'd3);

  always_ff @(posedge clk_dfi) begin
    if (rst) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear_request & reg_first;
    end
  end

  assign cnt_clear = clear_q;

  // event register
  assign take_now = log_take & reg_first;
  assign event_free = ~full_q | take_now;
  assign any_event = flag_event | ev_valid;
  assign dropped = (flag_event & ev_valid) | (any_event & ~event_free);

  always_ff @(posedge clk_dfi) begin
    if (rst) begin
      full_q <= 1'b0;
    end else if (any_event && event_free) begin
      full_q <= 1'b1;
      class_q <= flag_event ? CLASS_WRITE : (ev_uncorrectable ? CLASS_UNCORRECTABLE : CLASS_CORRECTED);
      entry_q <= flag_event ? flag_event_entry : '0;
      addr_q <= flag_event ? flag_event_addr : ev_addr;
    end else if (take_now) begin
      full_q <= 1'b0;
    end
  end

  // drops collected over one clk_reg cycle; the clk_reg edge samples them before the clear
  always_ff @(posedge clk_dfi) begin
    if (rst) begin
      lost_q <= 1'b0;
    end else begin
      lost_q <= (lost_q & ~reg_last) | dropped;
    end
  end

  assign event_full = full_q;
  assign event_class = class_q;
  assign event_entry = entry_q;
  assign event_addr = addr_q;
  assign event_lost = lost_q;

endmodule
