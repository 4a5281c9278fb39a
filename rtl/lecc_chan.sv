module lecc_chan
  import lecc_pkg::*;
(
  input  logic                  clk_dfi,
  input  logic                  clk_ctl,
  input  logic                  rst_dfi_n,
  input  logic                  rst_ctl_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [CHAINS_CHAN-1:0] scan_in,
  output logic [CHAINS_CHAN-1:0] scan_out,

  input  logic                  ctl_req_valid,
  output logic                  ctl_req_ready,
  input  logic                  ctl_req_write,
  input  logic [ADDR_W-1:0]     ctl_req_addr,
  input  logic [BURST_BITS-1:0] ctl_req_wdata,
  input  logic [MASK_BITS-1:0]  ctl_req_wmask,
  output logic                  ctl_rd_grant,
  output logic                  ctl_rsp_valid,
  output logic [BURST_BITS-1:0] ctl_rsp_rdata,
  output logic                  ctl_rsp_err,

  output logic                  dfi_wr_valid,
  output logic [WORD_BITS-1:0]  dfi_wr_data,
  output logic [SIDE_BITS-1:0]  dfi_wr_side,
  input  logic                  dfi_rd_valid,
  input  logic [WORD_BITS-1:0]  dfi_rd_data,
  input  logic [CHECK_IN_BITS-1:0] dfi_rd_check,
  input  logic                  dfi_wr_err,

  input  logic [WLAT_W-1:0]     wlat,
  input  logic                  cnt_clear,
  output logic [4*COUNT_W-1:0]  cnt_value,
  output logic                  busy,
  output logic                  rb_wr_en,
  output logic [ROW_W-1:0]      rb_wr_row,
  output logic [ROW_BITS-1:0]   rb_wr_data,
  input  logic [ROW_BITS-1:0]   rb_rd_data,
  output logic                  seq_flag,
  output logic [ENTRY_W-1:0]    seq_flag_entry,
  output logic                  seq_drained,
  output logic [ENTRY_W-1:0]    seq_tail,
  output logic [ADDR_W-1:0]     seq_stage_addr,
  input  logic                  seq_hold,
  input  logic                  seq_round,
  input  logic                  seq_stage,
  input  logic [ENTRY_W-1:0]    seq_entry,
  input  logic                  seq_go,
  input  logic                  seq_idle,
  output logic                  ev_valid,
  output logic                  ev_uncorrectable,
  output logic [ADDR_W-1:0]     ev_addr
);

  logic                            reset;
  logic                            wake;
  (* keep *) logic                 busy_wake;
  logic                            ctl_last;
  logic                            clk_dfi_gated;
  logic                            clk_ctl_gated;
  logic                            flag_sample;

  logic                            accept_read;
  logic                            w0_valid;
  logic                            w0_write;
  logic [ADDR_W-1:0]               w0_addr;
  logic [BURST_BITS-1:0]           w0_data;
  logic [MASK_BITS-1:0]            w0_mask;
  logic [ENTRY_W-1:0]              w0_entry;

  logic [ENTRIES-1:0]              read_hold;
  logic [ENTRIES-1:0]              retire_hot;
  logic [ENTRY_W-1:0]              ring_used;
  logic                            ring_empty;
  logic [EXTRA_ENTRIES*ADDR_W-1:0] overflow_addr;
  logic                            departure;
  logic                            write_active;

  logic [2:0]                      queue_count;
  logic [ADDR_W-1:0]               grant_addr;
  logic [ADDR_W-1:0]               read_addr;
  logic                            read_done;
  logic                            reads_outstanding;
  logic                            read_active;

  // channel reset, both inputs already synchronous
  assign reset = ~rst_dfi_n | ~rst_ctl_n;

  assign scan_out = '0;

  // clock gates, opened by any activity or reset
  // The internal terms are gathered on a kept net, so that the port terms, which arrive late
  // against the early clock at the gates, pass through only the last level of logic.
  assign busy_wake = ~ring_empty | w0_valid | write_active | (queue_count != 3'd0) | ctl_rd_grant | reads_outstanding | read_active;
  assign wake = reset | ~seq_idle | cnt_clear | dfi_rd_valid | busy_wake;

  lecc_chan_clock u_clock (
    .clk_dfi       (clk_dfi),
    .clk_ctl       (clk_ctl),
    .reset         (reset),
    .scan_mode     (scan_mode),
    .wake          (wake),
    .request       (ctl_req_valid),
    .ctl_last      (ctl_last),
    .clk_dfi_gated (clk_dfi_gated),
    .clk_ctl_gated (clk_ctl_gated)
  );

  // write error flag, on the free clock
  always_ff @(posedge clk_dfi) begin
    if (reset)
      flag_sample <= 1'b0;
    else
      flag_sample <= dfi_wr_err;
  end

  lecc_request u_request (
    .clk           (clk_ctl_gated),
    .reset         (reset),
    .ctl_req_valid (ctl_req_valid),
    .ctl_req_ready (ctl_req_ready),
    .ctl_req_write (ctl_req_write),
    .ctl_req_addr  (ctl_req_addr),
    .ctl_req_wdata (ctl_req_wdata),
    .ctl_req_wmask (ctl_req_wmask),
    .seq_hold      (seq_hold),
    .ring_used     (ring_used),
    .ring_tail     (seq_tail),
    .queue_count   (queue_count),
    .accept_read   (accept_read),
    .w0_valid      (w0_valid),
    .w0_write      (w0_write),
    .w0_addr       (w0_addr),
    .w0_data       (w0_data),
    .w0_mask       (w0_mask),
    .w0_entry      (w0_entry)
  );

  lecc_tracker u_tracker (
    .clk            (clk_dfi_gated),
    .reset          (reset),
    .ctl_last       (ctl_last),
    .w0_valid       (w0_valid),
    .w0_write       (w0_write),
    .w0_addr        (w0_addr),
    .departure      (departure),
    .flag_sample    (flag_sample),
    .wlat           (wlat),
    .seq_round      (seq_round),
    .seq_entry      (seq_entry),
    .read_hold      (read_hold),
    .retire_hot     (retire_hot),
    .used           (ring_used),
    .tail           (seq_tail),
    .empty          (ring_empty),
    .seq_flag       (seq_flag),
    .seq_flag_entry (seq_flag_entry),
    .overflow_addr  (overflow_addr)
  );

  lecc_read_queue u_read_queue (
    .clk_ctl      (clk_ctl_gated),
    .clk_dfi      (clk_dfi_gated),
    .reset        (reset),
    .ctl_last     (ctl_last),
    .accept_read  (accept_read),
    .ctl_req_addr (ctl_req_addr),
    .w0_valid     (w0_valid),
    .w0_write     (w0_write),
    .read_hold    (read_hold),
    .retire_hot   (retire_hot),
    .count        (queue_count),
    .ctl_rd_grant (ctl_rd_grant),
    .grant_addr   (grant_addr)
  );

  lecc_rd_fifo u_rd_fifo (
    .clk_ctl     (clk_ctl_gated),
    .clk_dfi     (clk_dfi_gated),
    .reset       (reset),
    .push        (ctl_rd_grant),
    .push_addr   (grant_addr),
    .pop         (read_done),
    .head_addr   (read_addr),
    .outstanding (reads_outstanding)
  );

  lecc_wr_path u_wr_path (
    .clk_ctl        (clk_ctl_gated),
    .clk_dfi        (clk_dfi_gated),
    .reset          (reset),
    .ctl_last       (ctl_last),
    .ctl_req_ready  (ctl_req_ready),
    .w0_valid       (w0_valid),
    .w0_write       (w0_write),
    .w0_addr        (w0_addr),
    .w0_data        (w0_data),
    .w0_mask        (w0_mask),
    .w0_entry       (w0_entry),
    .overflow_addr  (overflow_addr),
    .dfi_wr_valid   (dfi_wr_valid),
    .dfi_wr_data    (dfi_wr_data),
    .dfi_wr_side    (dfi_wr_side),
    .rb_wr_en       (rb_wr_en),
    .rb_wr_row      (rb_wr_row),
    .rb_wr_data     (rb_wr_data),
    .rb_rd_data     (rb_rd_data),
    .seq_hold       (seq_hold),
    .seq_stage      (seq_stage),
    .seq_entry      (seq_entry),
    .seq_go         (seq_go),
    .seq_drained    (seq_drained),
    .seq_stage_addr (seq_stage_addr),
    .departure      (departure),
    .active         (write_active)
  );

  lecc_rd_path u_rd_path (
    .clk_dfi          (clk_dfi_gated),
    .clk_ctl          (clk_ctl_gated),
    .reset            (reset),
    .ctl_last         (ctl_last),
    .dfi_rd_valid     (dfi_rd_valid),
    .dfi_rd_data      (dfi_rd_data),
    .dfi_rd_check     (dfi_rd_check),
    .ctl_rsp_valid    (ctl_rsp_valid),
    .ctl_rsp_rdata    (ctl_rsp_rdata),
    .ctl_rsp_err      (ctl_rsp_err),
    .cnt_clear        (cnt_clear),
    .cnt_value        (cnt_value),
    .read_addr        (read_addr),
    .read_done        (read_done),
    .ev_valid         (ev_valid),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_addr          (ev_addr),
    .active           (read_active)
  );

  // busy while a write is in flight or unchecked, for the WLAT write rule
  always_ff @(posedge clk_dfi_gated) begin
    if (reset)
      busy <= 1'b0;
    else
      busy <= ~ring_empty | (w0_valid & w0_write) | write_active;
  end

endmodule
