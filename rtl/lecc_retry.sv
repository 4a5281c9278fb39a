module lecc_retry
  import lecc_pkg::*;
(
  input  logic                 clk_dfi,
  input  logic                 clk_ctl,
  input  logic                 clk_reg,
  input  logic                 rst_dfi,
  input  logic                 rst_ctl,
  input  logic                 scan_mode,
  input  logic [1:0]           phase,

  // resets and L for the partition
  output logic                 chan_rst_dfi_n,
  output logic                 chan_rst_ctl_n,
  input  logic [WLAT_W-1:0]    wlat,
  output logic [WLAT_W-1:0]    chan_wlat,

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
  input  logic [4*COUNT_W-1:0] cnt_value,

  // controller replay channel
  output logic                 ctl_rpl_valid,
  input  logic                 ctl_rpl_ready,
  output logic [ADDR_W-1:0]    ctl_rpl_addr,

  // register block, clk_reg
  input  logic                 clear_request,
  input  logic                 log_take,
  input  logic                 count_capture,
  input  logic                 count_high,
  output logic [31:0]          count_word,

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

  logic [1:0]           phase_q;
  logic [1:0]           local_phase;
  logic                 rst_dfi_q;
  logic                 rst_ctl_q;
  logic                 rst;
  logic [WLAT_W-1:0]    wlat_q;
  logic [31:0]          count_word_q;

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
  logic                 reg_third;
  logic                 take_q;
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

  // local channel reset
  // Each synchronised reset is taken again here, in its own clock, so that one
  // flop per channel crosses the die and the fan-out stays beside the channel.
  // The copies of the eight channels have equal inputs, so they are kept from
  // being merged in synthesis, as are the phase and L copies below.
  // The clk_dfi stage stands in for the root's third stage, so the clk_dfi
  // reset keeps its timing and only the clk_ctl reset is one clk_ctl cycle later.
  (* keep *)
  always_ff @(posedge clk_dfi) begin
    rst_dfi_q <= rst_dfi;
  end

  (* keep *)
  always_ff @(posedge clk_ctl) begin
    rst_ctl_q <= rst_ctl;
  end

  assign rst = rst_dfi_q | rst_ctl_q;
  assign chan_rst_dfi_n = ~rst_dfi_q;
  assign chan_rst_ctl_n = ~rst_ctl_q;

  // local phase
  // The divider's phase is copied here and advanced by one. The result differs
  // from the divider only on the edge after a phase load, which falls inside a
  // full reset.
  (* keep *)
  always_ff @(posedge clk_dfi) begin
    phase_q <= phase;
  end

  assign local_phase = phase_q + 2'd1;

  // local copy of L, which changes only while the channel is idle
  (* keep *)
  always_ff @(posedge clk_dfi) begin
    wlat_q <= wlat;
  end

  assign chan_wlat = wlat_q;

  // counter word at the clk_reg edge that samples the read request
  always_ff @(posedge clk_reg) begin
    if (count_capture) begin
      count_word_q <= count_high ? cnt_value[63:32] : cnt_value[31:0];
    end
  end

  assign count_word = count_word_q;

  // sequencer
  lecc_seq u_seq (
    .clk_dfi          (clk_dfi),
    .clk_ctl          (clk_ctl),
    .rst              (rst),
    .ctl_first_half   (~local_phase[0]),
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
  assign reg_first = (local_phase == 2'd0);
  assign reg_third = (local_phase == 2'd2);

  always_ff @(posedge clk_dfi) begin
    if (rst) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear_request & reg_first;
    end
  end

  assign cnt_clear = clear_q;

  // the log's take, registered here so that no logic follows the long wire
  always_ff @(posedge clk_dfi) begin
    if (rst) begin
      take_q <= 1'b0;
    end else begin
      take_q <= log_take & reg_first;
    end
  end

  // event register
  assign take_now = take_q;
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

  // drops collected over four clk_dfi edges ending two edges before a clk_reg edge,
  // because the log sees them through its copy register one edge later
  always_ff @(posedge clk_dfi) begin
    if (rst) begin
      lost_q <= 1'b0;
    end else begin
      lost_q <= (lost_q & ~reg_third) | dropped;
    end
  end

  assign event_full = full_q;
  assign event_class = class_q;
  assign event_entry = entry_q;
  assign event_addr = addr_q;
  assign event_lost = lost_q;

endmodule
