module lecc_seq
  import lecc_pkg::*;
(
  input  logic               clk_dfi,
  input  logic               clk_ctl,
  input  logic               rst,
  input  logic               ctl_first_half,

  // partition
  input  logic               seq_flag,
  input  logic [ENTRY_W-1:0] seq_flag_entry,
  input  logic               seq_drained,
  input  logic [ENTRY_W-1:0] seq_tail,
  input  logic [ADDR_W-1:0]  seq_stage_addr,
  output logic               seq_hold,
  output logic               seq_round,
  output logic               seq_stage,
  output logic [ENTRY_W-1:0] seq_entry,
  output logic               seq_go,
  output logic               seq_idle,

  // retry buffer read
  output logic               rb_read_enable,
  output logic [ROW_W-1:0]   rb_read_row,

  // write error for the log
  output logic               flag_event,
  output logic [ENTRY_W-1:0] flag_event_entry,
  output logic [ADDR_W-1:0]  flag_event_addr,

  // replay request
  output logic               ctl_rpl_valid,
  input  logic               ctl_rpl_ready,
  output logic [ADDR_W-1:0]  ctl_rpl_addr
);

  // hold to seq_drained being trusted, and stage to seq_stage_addr being sampled
  localparam logic [2:0] DRAIN_WAIT = 3'd7;
  localparam logic [2:0] FETCH_WAIT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    STAGE,
    FETCH,
    REQUEST,
    DEPART
  } state_t;

  state_t             state_q;
  logic [2:0]         wait_q;
  logic               active_q;
  logic               round_q;
  logic               stage_q;
  logic [ENTRY_W-1:0] start_q;
  logic [ENTRY_W-1:0] entry_q;
  logic [ENTRY_W-1:0] end_q;
  logic               again_q;
  logic [ENTRY_W-1:0] again_entry_q;
  logic               first_q;
  logic               request_q;
  logic               read_first_q;
  logic               read_second_q;
  logic               event_q;
  logic [ADDR_W-1:0]  event_addr_q;

  logic               rpl_valid_q;
  logic [ADDR_W-1:0]  rpl_addr_q;
  logic               accept_q;

  logic [ENTRY_W-1:0] entry_next;
  logic               round_done;
  logic               restart;
  logic               in_sram;

  assign entry_next = (entry_q == ENTRY_W'(ENTRIES - 1)) ? '0 : entry_q + 1'b1;
  assign round_done = (entry_next == end_q);
  assign restart = again_q | seq_flag;
  assign in_sram = (entry_q < ENTRY_W'(WINDOW_DEPTH));

  // round control
  always_ff @(posedge clk_dfi) begin
    round_q <= 1'b0;
    stage_q <= 1'b0;
    event_q <= 1'b0;
    if (rst) begin
      state_q <= IDLE;
      entry_q <= '0;
      active_q <= 1'b0;
      again_q <= 1'b0;
      first_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (seq_flag) begin
            start_q <= seq_flag_entry;
            wait_q <= DRAIN_WAIT;
            active_q <= 1'b1;
            state_q <= DRAIN;
          end
        end

        DRAIN: begin
          if (wait_q != '0) begin
            wait_q <= wait_q - 1'b1;
          end else if (seq_drained) begin
            round_q <= 1'b1;
            entry_q <= start_q;
            end_q <= seq_tail;
            first_q <= 1'b1;
            state_q <= STAGE;
          end
        end

        STAGE: begin
          stage_q <= 1'b1;
          wait_q <= FETCH_WAIT;
          state_q <= FETCH;
        end

        FETCH: begin
          if (wait_q != '0) begin
            wait_q <= wait_q - 1'b1;
          end else begin
            request_q <= 1'b1;
            event_q <= first_q;
            event_addr_q <= seq_stage_addr;
            first_q <= 1'b0;
            state_q <= REQUEST;
          end
        end

        REQUEST: begin
          if (seq_go) begin
            request_q <= 1'b0;
            state_q <= DEPART;
          end
        end

        DEPART: begin
          if (!round_done) begin
            entry_q <= entry_next;
            state_q <= STAGE;
          end else if (restart) begin
            start_q <= again_q ? again_entry_q : seq_flag_entry;
            wait_q <= DRAIN_WAIT;
            state_q <= DRAIN;
          end else begin
            active_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase

      // first flag seen during a round starts the next one
      if (state_q == DEPART && round_done) begin
        again_q <= 1'b0;
      end else if (state_q != IDLE && seq_flag && !again_q) begin
        again_q <= 1'b1;
        again_entry_q <= seq_flag_entry;
      end
    end
  end

  // retry buffer rows 2e and 2e+1, read on the second and third edges after seq_stage
  always_ff @(posedge clk_dfi) begin
    if (rst) begin
      read_first_q <= 1'b0;
      read_second_q <= 1'b0;
    end else begin
      read_first_q <= stage_q & in_sram;
      read_second_q <= read_first_q;
    end
  end

  assign rb_read_enable = read_first_q | read_second_q;
  assign rb_read_row = {entry_q[ROW_W-2:0], read_second_q};

  // replay request on clk_ctl
  always_ff @(posedge clk_ctl) begin
    if (rst) begin
      rpl_valid_q <= 1'b0;
      accept_q <= 1'b0;
    end else begin
      accept_q <= rpl_valid_q & ctl_rpl_ready;
      if (rpl_valid_q) begin
        rpl_valid_q <= ~ctl_rpl_ready;
      end else if (request_q && !accept_q) begin
        rpl_valid_q <= 1'b1;
        rpl_addr_q <= seq_stage_addr;
      end
    end
  end

  assign seq_hold = active_q;
  assign seq_idle = ~active_q;
  assign seq_round = round_q;
  assign seq_stage = stage_q;
  assign seq_entry = entry_q;
  // first clk_dfi cycle of the acceptance; the partition loads word 0 two edges after sampling it
  assign seq_go = accept_q & ctl_first_half;

  assign flag_event = event_q;
  assign flag_event_entry = start_q;
  assign flag_event_addr = event_addr_q;

  assign ctl_rpl_valid = rpl_valid_q;
  assign ctl_rpl_addr = rpl_addr_q;

endmodule
