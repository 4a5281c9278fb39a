module lecc_regs
  import lecc_pkg::*;
(
  input  logic                          clk_dfi,
  input  logic                          clk_reg,
  input  logic                          rst,
  input  logic                          rst_full,

  // register port
  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [15:0]                   reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,

  // channels, clk_dfi registers and the clk_reg counter words
  input  logic [CHANNELS-1:0]           chan_busy,
  input  logic [CHANNELS-1:0]           seq_idle,
  input  logic [CHANNELS*32-1:0]        count_word,
  input  logic [CHANNELS-1:0]           event_full,
  input  logic [CHANNELS*2-1:0]         event_class,
  input  logic [CHANNELS*ENTRY_W-1:0]   event_entry,
  input  logic [CHANNELS*ADDR_W-1:0]    event_addr,
  input  logic [CHANNELS-1:0]           event_lost,

  // to the channels
  output logic [CHANNELS-1:0]           log_take,
  output logic [CHANNELS-1:0]           clear_request,
  output logic [CHANNELS-1:0]           count_capture,
  output logic                          count_high,
  output logic [WLAT_W-1:0]             wlat
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_WLAT = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_LOG_COUNT = 16'h000C;
  localparam logic [15:0] ADDR_LOG_INFO = 16'h0010;
  localparam logic [15:0] ADDR_LOG_ADDR = 16'h0014;
  localparam logic [15:0] ADDR_LOG_POP = 16'h0018;
  localparam logic [15:0] ADDR_COUNT_BASE = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h4C454343;
  localparam int COUNT_SPAN = CHANNELS * 8;

  logic                      req_q;
  logic                      write_q;
  logic [15:0]               addr_q;
  logic [WLAT_W-1:0]         wdata_q;
  logic                      ack_q;
  logic [31:0]               rdata_q;
  logic [WLAT_W-1:0]         wlat_q;
  logic                      wlat_refused_q;
  logic                      log_lost_q;
  logic [CHANNELS-1:0]       clear_q;

  logic                      pin_count;
  logic [2:0]                pin_channel;
  logic                      count_access;
  logic                      log_pop;
  logic                      log_dropped;
  logic                      channel_lost;
  logic [$clog2(LOG_DEPTH):0] log_count;
  logic [1:0]                head_class;
  logic [2:0]                head_channel;
  logic [ENTRY_W-1:0]        head_entry;
  logic [ADDR_W-1:0]         head_addr;
  logic                      log_valid;
  logic                      wlat_write;
  logic                      wlat_legal;
  logic                      channels_quiet;
  logic                      status_write;
  logic [31:0]               count_read;
  logic [31:0]               read_value;

  // counter word captured beside its channel at the request edge, from the request pins
  assign pin_count = (reg_addr >= ADDR_COUNT_BASE) && (reg_addr < ADDR_COUNT_BASE + 16'(COUNT_SPAN)) && (reg_addr[1:0] == 2'b00);
  assign pin_channel = reg_addr[5:3];

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      count_capture[channel] = reg_req & ~reg_write & pin_count & (pin_channel == 3'(channel));
    end
  end

  assign count_high = reg_addr[2];

  // request stage
  always_ff @(posedge clk_reg) begin
    if (rst) begin
      req_q <= 1'b0;
      clear_q <= '0;
    end else begin
      req_q <= reg_req;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        clear_q[channel] <= reg_req & reg_write & pin_count & (pin_channel == 3'(channel));
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (reg_req) begin
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata[WLAT_W-1:0];
    end
  end

  // access stage
  assign count_access = (addr_q >= ADDR_COUNT_BASE) && (addr_q < ADDR_COUNT_BASE + 16'(COUNT_SPAN)) && (addr_q[1:0] == 2'b00);
  assign log_pop = req_q & write_q & (addr_q == ADDR_LOG_POP);
  assign log_valid = (log_count != '0);
  assign wlat_write = req_q & write_q & (addr_q == ADDR_WLAT);
  assign wlat_legal = (wdata_q >= WLAT_W'(WLAT_MIN)) && (wdata_q <= WLAT_W'(2 * WINDOW_DEPTH));
  assign channels_quiet = ~|chan_busy & &seq_idle;
  assign status_write = req_q & write_q & (addr_q == ADDR_STATUS);
  assign count_read = count_word[addr_q[5:3]*32 +: 32];

  // L survives a register-domain reset and is reloaded only by a full reset
  always_ff @(posedge clk_reg) begin
    if (rst_full) begin
      wlat_q <= WLAT_W'(WLAT_RESET);
    end else if (wlat_write && wlat_legal && channels_quiet) begin
      wlat_q <= wdata_q;
    end
  end

  // sticky status, a new event wins over the clear in the same cycle
  always_ff @(posedge clk_reg) begin
    if (rst) begin
      wlat_refused_q <= 1'b0;
      log_lost_q <= 1'b0;
    end else begin
      wlat_refused_q <= (wlat_refused_q & ~(status_write & wdata_q[0])) | (wlat_write & ~(wlat_legal & channels_quiet));
      log_lost_q <= (log_lost_q & ~(status_write & wdata_q[1])) | log_dropped | channel_lost;
    end
  end

  always_comb begin
    read_value = '0;
    if (count_access) begin
      read_value = count_read;
    end else begin
      case (addr_q)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_WLAT: read_value = 32'(wlat_q);
        ADDR_STATUS: read_value = {16'd0, chan_busy, 6'd0, log_lost_q, wlat_refused_q};
        ADDR_LOG_COUNT: read_value = 32'(log_count);
        ADDR_LOG_INFO: read_value = {log_valid, 5'd0, head_class, 5'd0, head_channel, 9'd0, head_entry};
        ADDR_LOG_ADDR: read_value = 32'(head_addr);
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if (rst) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= req_q;
      rdata_q <= (req_q && !write_q) ? read_value : '0;
    end
  end

  lecc_log u_log (
    .clk_dfi      (clk_dfi),
    .clk_reg      (clk_reg),
    .rst          (rst),
    .event_full   (event_full),
    .event_class  (event_class),
    .event_entry  (event_entry),
    .event_addr   (event_addr),
    .event_lost   (event_lost),
    .take         (log_take),
    .pop          (log_pop),
    .dropped      (log_dropped),
    .channel_lost (channel_lost),
    .count        (log_count),
    .head_class   (head_class),
    .head_channel (head_channel),
    .head_entry   (head_entry),
    .head_addr    (head_addr)
  );

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;
  assign clear_request = clear_q;
  assign wlat = wlat_q;

endmodule
