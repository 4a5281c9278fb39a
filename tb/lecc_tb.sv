module lecc_tb;

  import lecc_pkg::*;
  import lecc_tb_pkg::*;

  localparam int C = CHANNELS;
  localparam int WLAT_MID = 3 * WLAT_RESET / 4;

  // clocks and test pins
  logic clk_dfi = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_dfi_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [1:0] clk_phase;

  // controller side
  logic [C-1:0] ctl_req_valid;
  logic [C-1:0] ctl_req_ready;
  logic [C-1:0] ctl_req_write;
  logic [C*ADDR_W-1:0] ctl_req_addr;
  logic [C*256-1:0] ctl_req_wdata;
  logic [C*32-1:0] ctl_req_wmask;
  logic [C-1:0] ctl_rd_grant;
  logic [C-1:0] ctl_rsp_valid;
  logic [C*256-1:0] ctl_rsp_rdata;
  logic [C-1:0] ctl_rsp_err;
  logic [C-1:0] ctl_rpl_valid;
  logic [C-1:0] ctl_rpl_ready;
  logic [C*ADDR_W-1:0] ctl_rpl_addr;

  // phy side
  logic [C-1:0] dfi_wr_valid;
  logic [C*128-1:0] dfi_wr_data;
  logic [C*32-1:0] dfi_wr_side;
  logic [C-1:0] dfi_rd_valid;
  logic [C*128-1:0] dfi_rd_data;
  logic [C*16-1:0] dfi_rd_check;
  logic [C-1:0] dfi_wr_err;

  // register port
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic [C-1:0] return_valid;
  logic [C*256-1:0] return_clean;

  real period_ns = 0.9375;
  string test = "workload";
  int seed = 1;
  bit scan_clock_on;

  lecc_top dut (
    .clk_dfi,
    .clk_scan,
    .rst_dfi_n,
    .rst_ctl_n,
    .rst_reg_n,
    .scan_mode,
    .scan_en,
    .scan_in,
    .scan_out,
    .clk_phase,
    .ctl_req_valid,
    .ctl_req_ready,
    .ctl_req_write,
    .ctl_req_addr,
    .ctl_req_wdata,
    .ctl_req_wmask,
    .ctl_rd_grant,
    .ctl_rsp_valid,
    .ctl_rsp_rdata,
    .ctl_rsp_err,
    .ctl_rpl_valid,
    .ctl_rpl_ready,
    .ctl_rpl_addr,
    .dfi_wr_valid,
    .dfi_wr_data,
    .dfi_wr_side,
    .dfi_rd_valid,
    .dfi_rd_data,
    .dfi_rd_check,
    .dfi_wr_err,
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata
  );

  for (genvar c = 0; c < C; c++) begin : gen_channel
    lecc_tb_ctl #(.CHANNEL(c)) controller (
      .clk_dfi,
      .req_valid (ctl_req_valid[c]),
      .req_ready (ctl_req_ready[c]),
      .req_write (ctl_req_write[c]),
      .req_addr  (ctl_req_addr[c*ADDR_W +: ADDR_W]),
      .req_wdata (ctl_req_wdata[c*256 +: 256]),
      .req_wmask (ctl_req_wmask[c*32 +: 32]),
      .rd_grant  (ctl_rd_grant[c]),
      .rpl_ready (ctl_rpl_ready[c]),
      .rpl_valid (ctl_rpl_valid[c]),
      .rpl_addr  (ctl_rpl_addr[c*ADDR_W +: ADDR_W])
    );

    lecc_tb_phy #(.CHANNEL(c)) phy (
      .clk_dfi,
      .wr_valid     (dfi_wr_valid[c]),
      .wr_data      (dfi_wr_data[c*128 +: 128]),
      .wr_side      (dfi_wr_side[c*32 +: 32]),
      .rd_valid     (dfi_rd_valid[c]),
      .rd_data      (dfi_rd_data[c*128 +: 128]),
      .rd_check     (dfi_rd_check[c*16 +: 16]),
      .wr_err       (dfi_wr_err[c]),
      .return_valid (return_valid[c]),
      .return_clean (return_clean[c*256 +: 256])
    );

    lecc_tb_score #(.CHANNEL(c)) score (
      .clk_dfi,
      .req_valid    (ctl_req_valid[c]),
      .req_ready    (ctl_req_ready[c]),
      .req_write    (ctl_req_write[c]),
      .req_addr     (ctl_req_addr[c*ADDR_W +: ADDR_W]),
      .req_wdata    (ctl_req_wdata[c*256 +: 256]),
      .req_wmask    (ctl_req_wmask[c*32 +: 32]),
      .rd_grant     (ctl_rd_grant[c]),
      .rsp_valid    (ctl_rsp_valid[c]),
      .rsp_rdata    (ctl_rsp_rdata[c*256 +: 256]),
      .rsp_err      (ctl_rsp_err[c]),
      .rpl_valid    (ctl_rpl_valid[c]),
      .rpl_ready    (ctl_rpl_ready[c]),
      .rpl_addr     (ctl_rpl_addr[c*ADDR_W +: ADDR_W]),
      .wr_valid     (dfi_wr_valid[c]),
      .wr_data      (dfi_wr_data[c*128 +: 128]),
      .wr_side      (dfi_wr_side[c*32 +: 32]),
      .rd_valid     (dfi_rd_valid[c]),
      .rd_data      (dfi_rd_data[c*128 +: 128]),
      .rd_check     (dfi_rd_check[c*16 +: 16]),
      .wr_err       (dfi_wr_err[c]),
      .return_valid (return_valid[c]),
      .return_clean (return_clean[c*256 +: 256])
    );
  end

  lecc_tb_reg registers (
    .clk_dfi,
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5ns);
      clk_dfi = ~clk_dfi;
    end
  end

  initial begin
    forever begin
      #5ns;
      if (scan_clock_on)
        clk_scan = ~clk_scan;
      else
        clk_scan = 1'b0;
    end
  end

  // clk_ctl and clk_reg edges as the specification places them
  always @(posedge clk_dfi) begin
    cycle++;
    ctl_edge = phase_known && cycle > phase_origin && is_ctl_edge(cycle);
    reg_edge = phase_known && cycle > phase_origin && is_reg_edge(cycle);
  end

  // clk_phase against the modelled clk_ctl and clk_reg edges
  // It is sampled a quarter period before each rising edge, once the falling-edge tasks have moved the
  // phase origin. A full reset's origin applies only after its load edge, because the divider runs on the
  // old phase until then. Shift leaves the phase unknown until the next load.
  int phase_check_origin;
  bit phase_check_known;
  int phase_checks;
  int phase_misses;
  int phase_loads;

  always @(negedge clk_dfi) begin
    int next;
    logic [1:0] expected;
    #(period_ns * 0.25ns);
    next = cycle + 1;
    if (scan_mode !== 1'b0) begin
      phase_check_known = 1'b0;
    end else if (phase_known && next > phase_origin && !(phase_check_known && phase_check_origin == phase_origin)) begin
      phase_check_origin = phase_origin;
      phase_check_known = 1'b1;
      phase_loads++;
    end
    if (phase_check_known) begin
      expected = {(next - phase_check_origin) % 4 == 0, (next - phase_check_origin) % 2 == 0};
      phase_checks++;
      if (clk_phase !== expected) begin
        phase_misses++;
        if (phase_misses <= 4)
          fail($sformatf("clk_phase is %b before clk_dfi edge %0d, %0d edges after the phase load, expected %b",
                         clk_phase, next, next - phase_check_origin, expected));
      end
    end
  end

  // ports on the divided clocks change only at their edges
  logic [C*(5 + 256 + ADDR_W)-1:0] ctl_outputs;
  logic [C*(5 + 256 + ADDR_W)-1:0] ctl_outputs_before;
  logic [32:0] reg_outputs;
  logic [32:0] reg_outputs_before;

  assign ctl_outputs = {ctl_req_ready, ctl_rd_grant, ctl_rsp_valid, ctl_rsp_err, ctl_rpl_valid, ctl_rsp_rdata, ctl_rpl_addr};
  assign reg_outputs = {reg_ack, reg_rdata};

  always @(negedge clk_dfi) begin
    if (checks_on && phase_known && cycle > phase_origin + 1) begin
      if (!ctl_edge && ctl_outputs !== ctl_outputs_before)
        fail("a controller port changed between clk_ctl edges");
      if (!reg_edge && reg_outputs !== reg_outputs_before)
        fail("a register port changed between clk_reg edges");
    end
    ctl_outputs_before = ctl_outputs;
    reg_outputs_before = reg_outputs;
  end

  // clk_ctl edge at which a replay request rises
  int replay_rise [C] = '{default: -1};
  logic [C-1:0] replay_valid_before;

  always @(negedge clk_dfi) begin
    if (ctl_edge) begin
      for (int c = 0; c < C; c++)
        if (ctl_rpl_valid[c] === 1'b1 && replay_valid_before[c] !== 1'b1 && replay_rise[c] < 0)
          replay_rise[c] = cycle;
      replay_valid_before = ctl_rpl_valid;
    end
  end

  // edge at which each channel's last read burst was sampled
  int read_started [C];

  always @(negedge clk_dfi)
    for (int c = 0; c < C; c++)
      if (return_valid[c] === 1'b1)
        read_started[c] = cycle;

  // error log as the interface specification times its takes and drops
  typedef struct {
    int kind;
    int channel;
    logic [ADDR_W-1:0] addr;
  } record_t;

  bit model_full [C];
  int model_entered [C];
  int model_taken [C];
  record_t model_held [C];
  record_t model_log [$];
  int model_next;
  bit model_lost;
  int model_lost_at [$];
  bit sampled_request;
  bit sampled_write;
  logic [15:0] sampled_addr;
  logic [31:0] sampled_wdata;
  bit seen_request;
  bit seen_write;
  logic [15:0] seen_addr;
  logic [31:0] seen_wdata;
  int model_cases [5];
  string model_case_names [5] = '{"drop at a full event register", "drop at a full log", "refill at T+2 or T+3",
                                  "STATUS[1] set and cleared at one edge", "pop and take at one edge"};

  function automatic void model_reset();
    for (int c = 0; c < C; c++) begin
      model_full[c] = 1'b0;
      model_taken[c] = -1;
    end
    model_log.delete();
    model_next = -1;
    model_lost = 1'b0;
    model_lost_at.delete();
    log_arrivals.delete();
  endfunction

  function automatic int lost_edge(int drop);
    int result = drop + DROP_TO_LOST;
    while (!is_reg_edge(result))
      result++;
    return result;
  endfunction

  function automatic void model_read(logic [15:0] addr, logic [31:0] rdata);
    logic [31:0] expected;
    case (addr)
      16'h0008: begin
        if (rdata[1] !== model_lost)
          fail($sformatf("STATUS[1] reads %b, the log model gives %b", rdata[1], model_lost));
        return;
      end
      16'h000C: expected = 32'(model_log.size());
      16'h0010: expected = (model_log.size() == 0) ? '0 :
                           {1'b1, 5'b0, 2'(model_log[0].kind), 5'b0, 3'(model_log[0].channel), 16'b0};
      16'h0014: expected = (model_log.size() == 0) ? '0 : 32'(model_log[0].addr);
      default: return;
    endcase
    if (rdata !== expected)
      fail($sformatf("log register %h reads %h, the log model gives %h", addr, rdata, expected));
  endfunction

  // the request as the block samples it, since the driver changes it on the falling edge
  always @(posedge clk_dfi) begin
    sampled_request = (reg_req === 1'b1);
    sampled_write = reg_write;
    sampled_addr = reg_addr;
    sampled_wdata = reg_wdata;
  end

  // counter clears as the register port requests them
  always @(negedge clk_dfi) begin
    if (reg_edge && sampled_request && sampled_write && rst_reg_n === 1'b1 && sampled_addr >= 16'h0100
        && sampled_addr < 16'(16'h0100 + 8 * C) && sampled_addr[1:0] == 2'b00)
      clear_at[sampled_addr[5:3]] = cycle + REQUEST_TO_CLEAR;
  end

  always @(negedge clk_dfi) begin
    if (log_model_on && phase_known) begin
      bit pop;
      bit clear;
      bit set;
      int chosen;
      int count;
      int c;
      pop = 1'b0;
      clear = 1'b0;
      set = 1'b0;

      // register access acknowledged at this edge, state before the edge
      if (reg_edge) begin
        if (seen_request && reg_ack === 1'b1) begin
          if (!seen_write)
            model_read(seen_addr, reg_rdata);
          else if (seen_addr == 16'h0018)
            pop = 1'b1;
          else if (seen_addr == 16'h0008 && seen_wdata[1])
            clear = 1'b1;
        end
        seen_request = sampled_request;
        seen_write = sampled_write;
        seen_addr = sampled_addr;
        seen_wdata = sampled_wdata;
      end

      // event registers free again after a take
      for (c = 0; c < C; c++)
        if (model_full[c] && model_taken[c] >= 0 && cycle >= model_taken[c] + TAKE_TO_FREE)
          model_full[c] = 1'b0;

      // arrivals
      for (int i = log_arrivals.size() - 1; i >= 0; i--) begin
        if (log_arrivals[i].arrival < cycle) begin
          fail($sformatf("log model: event of channel %0d at %0d seen late", log_arrivals[i].channel,
                         log_arrivals[i].arrival));
          log_arrivals.delete(i);
        end else if (log_arrivals[i].arrival == cycle) begin
          c = log_arrivals[i].channel;
          if (model_full[c]) begin
            model_lost_at.push_back(lost_edge(cycle));
            model_cases[0]++;
          end else begin
            if (model_taken[c] >= 0 && cycle <= model_taken[c] + TAKE_TO_FREE + 1)
              model_cases[2]++;
            model_full[c] = 1'b1;
            model_entered[c] = cycle;
            model_taken[c] = -1;
            model_held[c] = '{kind: log_arrivals[i].kind, channel: c, addr: log_arrivals[i].addr};
          end
          log_arrivals.delete(i);
        end
      end

      // take, round robin from the channel after the last one taken
      if (reg_edge) begin
        chosen = -1;
        count = 0;
        for (int step = 0; step < C; step++) begin
          c = (model_next < 0) ? step : (model_next + step) % C;
          if (model_full[c] && model_taken[c] < 0 && model_entered[c] + EVENT_TO_TAKE <= cycle) begin
            count++;
            if (chosen < 0)
              chosen = c;
          end
        end
        if (model_next < 0 && count > 1)
          fail("log model: round robin start unknown with two events ready");
        if (pop && model_log.size() > 0) begin
          void'(model_log.pop_front());
          if (chosen >= 0)
            model_cases[4]++;
        end
        if (chosen >= 0) begin
          model_taken[chosen] = cycle;
          model_next = (chosen + 1) % C;
          if (model_log.size() < LOG_DEPTH) begin
            model_log.push_back(model_held[chosen]);
          end else begin
            set = 1'b1;
            model_cases[1]++;
          end
        end
      end

      // STATUS[1]: a set wins over a clear at the same edge
      for (int i = model_lost_at.size() - 1; i >= 0; i--)
        if (model_lost_at[i] == cycle) begin
          set = 1'b1;
          model_lost_at.delete(i);
        end
      if (clear && set)
        model_cases[3]++;
      if (clear)
        model_lost = 1'b0;
      if (set)
        model_lost = 1'b1;
    end else begin
      seen_request = 1'b0;
    end
  end

  // resets
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk_dfi);
  endtask

  task automatic wait_ctl_edge();
    do
      @(negedge clk_dfi);
    while (!ctl_edge);
  endtask

  task automatic full_reset(int length = FULL_RESET_MIN, bit together = 1'b0);
    int release_cycle;
    @(negedge clk_dfi);
    checks_on = phase_known;
    phase_known = 1'b0;
    rst_dfi_n = 1'b0;
    rst_ctl_n = 1'b0;
    rst_reg_n = 1'b0;
    channel_reset_pin = 1'b1;
    channel_reset_at = cycle;
    wait_cycles(length);
    rst_dfi_n = 1'b1;
    release_cycle = cycle;
    if (together) begin
      rst_ctl_n = 1'b1;
      rst_reg_n = 1'b1;
      channel_reset_pin = 1'b0;
      channel_release_at = cycle;
    end
    phase_origin = release_cycle + PHASE_LOAD_EDGE;
    wait_cycles(PHASE_LOAD_EDGE);
    phase_known = 1'b1;
    checks_on = 1'b1;
    if (!together) begin
      wait_cycles(4);
      rst_ctl_n = 1'b1;
      rst_reg_n = 1'b1;
      channel_reset_pin = 1'b0;
      channel_release_at = cycle;
    end
    wlat = WLAT_RESET;
    log_tracking = 1'b0;
    foreach (expected_log[c])
      expected_log[c].delete();
    check_ready_after_release(channel_release_at);
    wait_cycles(4 * REG_USABLE);
  endtask

  // ready from the fourth clk_ctl edge after a channel reset ends
  task automatic check_ready_after_release(int release_cycle);
    fork
      begin
        int edges = 0;
        while (edges < 4) begin
          @(negedge clk_dfi);
          if (ctl_edge && cycle > release_cycle)
            edges++;
        end
        for (int c = 0; c < C; c++)
          if (ctl_req_ready[c] !== 1'b1)
            fail($sformatf("channel %0d: not ready at the fourth clk_ctl edge after its reset ended", c));
      end
    join_none
  endtask

  task automatic channel_reset(bit dfi, bit ctl, int length);
    @(negedge clk_dfi);
    if (dfi)
      rst_dfi_n = 1'b0;
    if (ctl)
      rst_ctl_n = 1'b0;
    channel_reset_pin = 1'b1;
    channel_reset_at = cycle;
    wait_cycles(length);
    rst_dfi_n = 1'b1;
    rst_ctl_n = 1'b1;
    channel_reset_pin = 1'b0;
    channel_release_at = cycle;
  endtask

  task automatic register_reset(int length);
    @(negedge clk_dfi);
    rst_reg_n = 1'b0;
    wait_cycles(length);
    rst_reg_n = 1'b1;
    foreach (expected_log[c])
      expected_log[c].delete();
  endtask

  // traffic control
  task automatic stop_traffic();
    for (int c = 0; c < C; c++) begin
      workload[c] = 0;
      flag_per_mille[c] = 0;
      spurious_per_mille[c] = 0;
      inject_per_mille[c] = 0;
    end
  endtask

  task automatic drain(int extra = 0);
    bit busy;
    int start = cycle;
    stop_traffic();
    do begin
      busy = 1'b0;
      wait_cycles(16);
      for (int c = 0; c < C; c++)
        if (requests[c].size() > 0 || round_open[c])
          busy = 1'b1;
      if (busy && cycle > start + 40000) begin
        fail("traffic does not drain");
        busy = 1'b0;
      end
    end while (busy);
    wait_cycles(wlat + FLAG_P + 200 + extra);
  endtask

  task automatic program_wlat(int value);
    registers.write(16'h0004, value);
    registers.expect_read(16'h0004, value, 32'hff);
    wlat = value;
  endtask

  function automatic request_t write_request(logic [ADDR_W-1:0] addr, logic [255:0] data, int gap = 0);
    return '{write: 1'b1, addr: addr, data: data, mask: '1, gap: gap};
  endfunction

  function automatic request_t read_request(logic [ADDR_W-1:0] addr, int gap = 0);
    return '{write: 1'b0, addr: addr, data: '0, mask: '0, gap: gap};
  endfunction

  task automatic start_workload(int mode, int reads, int masks = 20);
    for (int c = 0; c < C; c++) begin
      workload[c] = mode;
      read_percent[c] = reads;
      mask_percent[c] = masks;
    end
  endtask

  task automatic wait_rounds(int channel, int count, int limit = 20000);
    int start = cycle;
    while (rounds[channel] < count && cycle < start + limit)
      wait_cycles(1);
    if (rounds[channel] < count)
      fail($sformatf("channel %0d: replay round %0d never started", channel, count));
  endtask

  // the error log, in per-channel order
  task automatic check_log(int expected_count = -1);
    logic [31:0] count;
    logic [31:0] info;
    logic [31:0] addr;
    registers.read(16'h000C, count);
    if (expected_count >= 0 && count != expected_count)
      fail($sformatf("log holds %0d entries, expected %0d", count, expected_count));
    for (int i = 0; i < count; i++) begin
      int channel;
      registers.read(16'h0010, info);
      registers.read(16'h0014, addr);
      registers.write(16'h0018, 32'h0);
      channel = info[18:16];
      if (!info[31]) begin
        fail("log entry not valid");
      end else if (expected_log[channel].size() == 0) begin
        fail($sformatf("log entry %h %h from channel %0d not expected", info, addr, channel));
      end else begin
        log_t entry = expected_log[channel].pop_front();
        if (info[25:24] != entry.kind || info[6:0] != entry.entry || addr[ADDR_W-1:0] != entry.addr)
          fail($sformatf("log entry %h address %h, expected class %0d entry %0d address %h",
                         info, addr, entry.kind, entry.entry, entry.addr));
      end
    end
    registers.expect_read(16'h000C, 0, 32'h1f);
    registers.expect_read(16'h0010, 0, 32'h8000_0000);
    for (int c = 0; c < C; c++)
      if (expected_log[c].size() > 0)
        fail($sformatf("channel %0d: %0d expected log entries missing", c, expected_log[c].size()));
  endtask

  task automatic check_counters();
    for (int c = 0; c < C; c++) begin
      registers.expect_read(16'(16'h0100 + 8*c), {16'(corrected_count[c][1]), 16'(corrected_count[c][0])});
      registers.expect_read(16'(16'h0104 + 8*c), {16'(uncorrectable_count[c][1]), 16'(uncorrectable_count[c][0])});
    end
  endtask

  task automatic empty_log();
    logic [31:0] count;
    registers.read(16'h000C, count);
    repeat (count)
      registers.write(16'h0018, 32'h0);
    registers.write(16'h0008, 32'h3);
  endtask

  // sustained full-rate traffic on every channel
  task automatic run_workload();
    localparam int WINDOW = 4000;
    int start_count [C];
    real least = 1.0e9;
    start_workload(1, 40);
    for (int c = 0; c < C; c++)
      inject_per_mille[c] = 4;
    wait_cycles(800);
    for (int c = 0; c < C; c++)
      start_count[c] = accepted[c];
    wait_cycles(WINDOW);
    for (int c = 0; c < C; c++) begin
      real gbps = (accepted[c] - start_count[c]) * 256.0 / (WINDOW * period_ns);
      if (gbps < least)
        least = gbps;
    end
    $display("FIGURE channel_gbps %0.2f", least);
  endtask

  // every channel idle with its window empty, so that WLAT can be written
  task automatic wait_quiet();
    bit busy;
    int start = cycle;
    do begin
      busy = 1'b0;
      wait_cycles(4);
      for (int c = 0; c < C; c++)
        if (requests[c].size() > 0 || round_open[c] || !window_empty[c])
          busy = 1'b1;
      if (busy && cycle > start + 20000) begin
        fail("channels do not become idle");
        busy = 1'b0;
      end
    end while (busy);
    wait_cycles(4);
  endtask

  // every L, with full-rate writes offered until after the flag decision; one burst per
  // channel is flagged, every other burst gets stray flags one edge early and one late
  task automatic run_flags();
    for (int latency = WLAT_MIN; latency <= 2 * WINDOW_DEPTH; latency++) begin
      wait_quiet();
      program_wlat(latency);
      for (int c = 0; c < C; c++) begin
        int flagged = (latency + c) % 3;
        int writes = flagged + (latency + FLAG_P + WRITE_LATENCY) / 2 + 4;
        departures[c] = 0;
        replay_departures[c] = 0;
        flag_departures[c].delete();
        flag_departures[c].push_back(flagged);
        spurious_both[c] = 1'b1;
        for (int k = 0; k < writes; k++)
          requests[c].push_back(write_request(ADDR_W'({c[3:0], 8'hf1, 16'(k)}), random_data()));
        requests[c].push_back(read_request(ADDR_W'({c[3:0], 8'hf1, 16'(flagged)})));
        requests[c].push_back(read_request(ADDR_W'({c[3:0], 8'hf2, 16'(latency)})));
      end
    end
    wait_quiet();
    for (int c = 0; c < C; c++) begin
      spurious_both[c] = 1'b0;
      if (flag_departures[c].size() > 0)
        fail($sformatf("channel %0d: %0d flagged departures never came", c, flag_departures[c].size()));
      for (int parity = 0; parity < 2; parity++)
        if (stale_accepts[c][parity] == 0)
          fail($sformatf("channel %0d: no write taken on the ready of the edge after a flag decision (L + %0d %s)",
                         c, FLAG_P + WRITE_LATENCY, parity ? "odd" : "even"));
      $display("channel %0d: writes taken after a flag decision, L + %0d even %0d, odd %0d", c,
               FLAG_P + WRITE_LATENCY, stale_accepts[c][0], stale_accepts[c][1]);
    end
  endtask

  // reads behind writes to the same address
  task automatic run_read_after_write();
    for (int c = 0; c < 4; c++) begin
      workload[c] = 2;
      read_percent[c] = 50;
      mask_percent[c] = 30;
    end
    for (int c = 4; c < C; c++) begin
      for (int k = 0; k < 24; k++) begin
        logic [ADDR_W-1:0] addr = ADDR_W'({c[3:0], 8'h3c, 16'(k)});
        requests[c].push_back(write_request(addr, random_data()));
        requests[c].push_back(read_request(addr));
        requests[c].push_back(write_request(addr, random_data(), k % 3));
        if (k % 4 == 1)
          requests[c].push_back(write_request(addr + 1, random_data()));
        requests[c].push_back(read_request(addr, k % 5 == 0 ? 40 : 0));
        requests[c].push_back(read_request(addr + 1));
      end
    end
    wait_cycles(3000);

    // a read of the address that the entry at the tail held one ring earlier
    drain();
    for (int c = 4; c < C; c++)
      for (int k = 0; k < ENTRIES; k++)
        requests[c].push_back(write_request(ADDR_W'({c[3:0], 8'h3d, 16'(k)}), random_data()));
    drain();
    for (int c = 4; c < C; c++)
      requests[c].push_back(read_request(ADDR_W'({c[3:0], 8'h3d, 16'h0})));
    wait_cycles(200);

    // a read compared on the edge at which its write retires, once on every entry
    // The gaps differ by channel, so that the compare falls one clk_ctl cycle early,
    // on the retire edge and later, at an odd and at an even L.
    drain();
    for (int latency = WLAT_MIN + 1; latency <= WLAT_MIN + 2; latency++) begin
      wait_quiet();
      program_wlat(latency);
      for (int c = 0; c < C; c++)
        for (int k = 0; k < ENTRIES; k++) begin
          logic [ADDR_W-1:0] addr = ADDR_W'({c[3:0], 8'h3e, 8'(latency), 8'(k)});
          requests[c].push_back(write_request(addr, random_data()));
          requests[c].push_back(read_request(addr, (latency + 1) / 2 + c % 4));
        end
      drain();
    end

    // the tail resting on every entry in turn, after a lap that fills the ring to its
    // working depth: a read of the address that the entry held one lap earlier is granted
    // at once, a read of the write then taken into the entry waits for its retirement,
    // and a read behind it waits too
    wait_quiet();
    program_wlat(2 * WINDOW_DEPTH);
    for (int c = 0; c < C; c++)
      for (int k = 0; k < ENTRIES; k++)
        requests[c].push_back(write_request(ADDR_W'({c[3:0], 8'h3f, 8'h0, 8'(k)}), random_data()));
    wait_quiet();
    program_wlat(WLAT_MIN);
    for (int c = 0; c < C; c++)
      for (int k = 0; k < ENTRIES; k++) begin
        logic [ADDR_W-1:0] fresh = ADDR_W'({c[3:0], 8'h3f, 8'h1, 8'(k)});
        requests[c].push_back(read_request(ADDR_W'({c[3:0], 8'h3f, 8'h0, 8'(k)}), 4));
        requests[c].push_back(write_request(fresh, random_data(), GRANT_SLACK));
        requests[c].push_back(read_request(fresh));
        requests[c].push_back(read_request(ADDR_W'({c[3:0], 8'h3f, 8'h2, 8'(k)})));
      end
    drain();
  endtask

  // go-back-N against the model's vectors
  task automatic run_replay_vectors(int rotate);
    logic [527:0] vectors [8];
    int base [C];
    $readmemh("tests/cases/replay.hex", vectors);
    for (int c = 0; c < C; c++) begin
      logic [527:0] line = vectors[(c + rotate) % 8];
      int writes = line[527:520];
      departures[c] = 0;
      replay_departures[c] = 0;
      replay_log[c].delete();
      flag_departures[c].delete();
      base[c] = next_serial[c];
      for (int ordinal = 0; ordinal < 128; ordinal++)
        if (line[384 + ordinal])
          flag_departures[c].push_back(ordinal);
      for (int k = 0; k < writes; k++) begin
        logic [ADDR_W-1:0] addr = ADDR_W'({c[3:0], 8'h5a, 8'(rotate), 8'(k == 4 ? 1 : k)});
        requests[c].push_back(write_request(addr, random_data()));
      end
      requests[c].push_back(read_request(ADDR_W'({c[3:0], 8'h5a, 8'(rotate), 8'd1})));
    end
    wait_cycles(4 * (wlat + 80) + 400);
    for (int c = 0; c < C; c++) begin
      logic [527:0] line = vectors[(c + rotate) % 8];
      int length = line[519:512];
      if (replay_log[c].size() != length)
        fail($sformatf("channel %0d: %0d replays, the model gives %0d", c, replay_log[c].size(), length));
      for (int i = 0; i < length && i < replay_log[c].size(); i++)
        if (replay_log[c][i] - base[c] != int'(line[8*i +: 8]))
          fail($sformatf("channel %0d: replay %0d is entry %0d, the model gives %0d", c, i,
                         replay_log[c][i] - base[c], line[8*i +: 8]));
      if (flag_departures[c].size() > 0)
        fail($sformatf("channel %0d: %0d flagged departures never came", c, flag_departures[c].size()));
    end
  endtask

  task automatic run_replay();
    program_wlat(16);
    run_replay_vectors(0);
    program_wlat(WLAT_RESET);
    run_replay_vectors(3);

    // random flags, stray flags on the second word, replay requests taken late
    program_wlat(40);
    for (int c = 0; c < C; c++) begin
      flag_per_mille[c] = 25;
      spurious_per_mille[c] = 60;
      replay_delay_spread[c] = 12;
    end
    start_workload(1, 30);
    workload[6] = 2;
    workload[7] = 2;
    wait_cycles(4000);
  endtask

  // a flag at the largest latency under full-rate writes
  task automatic run_replay_full();
    int count_before [C];
    int first_flag [C] = '{0, 63, 64, 65, 70, 71, 100, 127};
    for (int c = 0; c < C; c++) begin
      departures[c] = 0;
      replay_departures[c] = 0;
      flag_departures[c].push_back(first_flag[c]);
      count_before[c] = accepted[c];
    end
    flag_replays[1].push_back(0);
    flag_replays[3].push_back(5);
    flag_replays[5].push_back(66);
    flag_replays[7].push_back(1);
    start_workload(1, 0, 0);
    wait_cycles(1400);
    drain(400);
    for (int c = 0; c < C; c++) begin
      int count = accepted[c] - count_before[c];
      if (rounds[c] < 1)
        fail($sformatf("channel %0d: no replay round", c));
      for (int k = (count > 160 ? count - 160 : 0); k < count; k++)
        requests[c].push_back(read_request(ADDR_W'({c[3:0], 4'h1, 20'h0}) + ADDR_W'(k % 4096)));
    end
    wait_cycles(800);
  endtask

  // an unflagged younger write to the same address, replay taken late
  task automatic run_replay_late();
    logic [ADDR_W-1:0] a;
    program_wlat(40);
    for (int c = 0; c < 4; c++) begin
      a = ADDR_W'({c[3:0], 24'h77aa00});
      departures[c] = 0;
      replay_departures[c] = 0;
      replay_delay[c] = 150;
      requests[c].push_back(write_request(a, random_data()));
      if (c == 1)
        requests[c].push_back(write_request(a + 1, random_data()));
      requests[c].push_back(write_request(a, random_data()));
      requests[c].push_back(read_request(a));
      requests[c].push_back(read_request(a + 1));
      requests[c].push_back(read_request(a, 30));
    end
    flag_departures[0].push_back(0);
    flag_departures[1].push_back(0);
    flag_departures[2].push_back(1);
    flag_departures[3].push_back(0);
    flag_replays[3].push_back(0);
    for (int c = 4; c < C; c++) begin
      flag_per_mille[c] = 20;
      replay_delay_spread[c] = 40;
      workload[c] = (c >= 6) ? 2 : 1;
      read_percent[c] = 40;
    end
    wait_cycles(2600);
    for (int c = 0; c < 4; c++)
      replay_delay[c] = 0;
  endtask

  // each reset alone, in traffic and in a replay round
  task automatic run_reset_alone();
    logic [31:0] value;
    bit acked;
    program_wlat(64);
    garbage_in_reset = 1'b1;
    for (int kind = 0; kind < 2; kind++) begin
      start_workload(1, 40);
      for (int c = 0; c < C; c++)
        flag_per_mille[c] = 10;
      wait_cycles(500 + $urandom_range(7));
      channel_reset(kind == 0, kind == 1, DFI_RESET_MIN + $urandom_range(6));
      check_ready_after_release(channel_release_at);
      wait_cycles(500);

      // in a round whose requests are taken slowly
      stop_traffic();
      for (int c = 0; c < C; c++) begin
        replay_delay[c] = 30;
        flag_departures[c].delete();
        flag_departures[c].push_back(departures[c] + 2);
        for (int k = 0; k < 6; k++)
          requests[c].push_back(write_request(ADDR_W'({c[3:0], 8'h99, 8'(kind), 8'(k)}), random_data()));
      end
      wait_rounds(0, rounds[0] + 1);
      wait_cycles(40 + 8 * kind);
      channel_reset(kind == 1, kind == 0, DFI_RESET_MIN);
      for (int c = 0; c < C; c++) begin
        replay_delay[c] = 0;
        flag_departures[c].delete();
      end
      start_workload(1, 40);
      wait_cycles(300);
    end

    // the register domain alone, with L programmed and writes open; flags pause around
    // the reset so that the log is empty when it is read, and resume at the same L
    for (int c = 0; c < C; c++)
      flag_per_mille[c] = 15;
    wait_cycles(300);
    for (int c = 0; c < C; c++)
      flag_per_mille[c] = 0;
    wait_cycles(wlat + 100);
    register_reset(REG_RESET_MIN);
    registers.access(1'b0, 16'h0004, 32'h0, value, acked, 1'b1);
    if (acked)
      fail("register read acknowledged while its domain was in reset");
    registers.expect_read(16'h0004, 64, 32'hff);
    registers.expect_read(16'h000C, 0, 32'h1f);
    registers.expect_read(16'h0008, 0, 32'h3);
    for (int c = 0; c < C; c++)
      flag_per_mille[c] = 15;
    wait_cycles(400);

    // the register domain in a replay round
    stop_traffic();
    wait_cycles(200);
    for (int c = 0; c < C; c++) begin
      replay_delay[c] = 20;
      flag_departures[c].delete();
      flag_departures[c].push_back(departures[c] + 1);
      for (int k = 0; k < 5; k++)
        requests[c].push_back(write_request(ADDR_W'({c[3:0], 8'h9a, 8'h0, 8'(k)}), random_data()));
    end
    wait_rounds(2, rounds[2] + 1);
    register_reset(REG_RESET_MIN);
    wait_cycles(4 * REG_USABLE);
    registers.expect_read(16'h0004, 64, 32'hff);
    wait_cycles(600);
    for (int c = 0; c < C; c++)
      replay_delay[c] = 0;
    garbage_in_reset = 1'b0;
  endtask

  // minimum lengths, in each cycle of a transfer between clk_ctl and clk_dfi
  task automatic run_reset_min();
    for (int k = 0; k < 8; k++) begin
      start_workload(1, 40);
      wait_cycles(120 + $urandom_range(60));
      wait_ctl_edge();
      wait_cycles(k / 2);
      channel_reset(k % 2 == 0, k % 2 == 1, DFI_RESET_MIN);
      check_ready_after_release(channel_release_at);
      wait_cycles(150);
    end
    channel_reset(1'b1, 1'b1, DFI_RESET_MIN);
    wait_cycles(150);
    register_reset(REG_RESET_MIN);
    wait_cycles(4 * REG_USABLE);
    registers.expect_read(16'h0000, 32'h4c454343);
    wait_cycles(100);
    full_reset(FULL_RESET_MIN, 1'b1);
    start_workload(1, 40);
    wait_cycles(300);
    registers.expect_read(16'h0004, WLAT_RESET, 32'hff);
    full_reset(FULL_RESET_MIN, 1'b0);
    start_workload(1, 40);
    wait_cycles(300);

    // A full reset one cycle longer, started after a clk_reg edge, is released against the running phase,
    // so the load lengthens a clk_ctl cycle and moves clk_phase.
    do
      @(negedge clk_dfi);
    while (!reg_edge);
    full_reset(FULL_RESET_MIN + 1, 1'b1);
    start_workload(1, 40);
    wait_cycles(300);

    // busy bits and counters read 0 in a channel reset, WLAT is taken right after it,
    // and an uncorrectable response's error flag does not come back after the reset
    for (int kind = 0; kind < 3; kind++) begin
      stop_traffic();
      wait_cycles(300);
      for (int c = 0; c < C; c++) begin
        requests[c].push_back(read_request(ADDR_W'({4'(c), 8'h45, 16'(kind)})));
        injections[c].push_back('{data_flip: '0, check_flip: 16'h0303});
        for (int k = 0; k < 3; k++)
          requests[c].push_back(write_request(ADDR_W'({4'(c), 8'h46, 16'(k)}), random_data(), k == 0 ? 10 : 0));
      end
      wait_cycles(36);
      registers.expect_read(16'h0008, 32'h0000_ff00, 32'hff00);
      fork
        if (kind < 2)
          channel_reset(kind == 0, kind == 1, 64);
        else
          full_reset(FULL_RESET_MIN, 1'b1);
        begin
          wait_cycles(24);
          if (kind < 2) begin
            registers.expect_read(16'h0008, 32'h0, 32'hff00);
            registers.expect_read(16'(16'h0104 + 8*(kind + 2)), 32'h0);
          end
        end
      join
      if (kind == 2)
        wait_cycles(4);
      program_wlat(WLAT_MID + kind);
      registers.expect_read(16'h0008, 32'h0, 32'hff00);
      for (int c = 0; c < C; c++) begin
        requests[c].push_back(write_request(ADDR_W'({4'(c), 8'h47, 16'(kind)}), random_data(), 8));
        requests[c].push_back(read_request(ADDR_W'({4'(c), 8'h48, 16'(kind)}), 30));
      end
      wait_cycles(200);
    end
    program_wlat(WLAT_RESET);
  endtask

  // read errors on idle channels, leaving their counters set
  task automatic make_counts(int first, int last);
    for (int c = first; c <= last; c++)
      for (int k = 0; k < 3; k++) begin
        requests[c].push_back(read_request(ADDR_W'({c[3:0], 8'h44, 16'(k)})));
        injections[c].push_back('{data_flip: single_flip(k % 2), check_flip: '0});
      end
    wait_cycles(200);
  endtask

  // scan shift, then a full reset; idle channels with closed gates are reset
  task automatic run_shift();
    start_workload(1, 40);
    wait_cycles(300);
    drain();
    make_counts(4, 7);
    check_counters();

    checks_on = 1'b0;
    phase_known = 1'b0;
    wait_cycles(3);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_clock_on = 1'b1;
    repeat (120) begin
      @(negedge clk_scan);
      scan_in = {2{$urandom}};
    end
    scan_en = 1'b0;
    repeat (2)
      @(negedge clk_scan);
    scan_clock_on = 1'b0;
    #20ns;
    scan_mode = 1'b0;
    full_reset();
    check_counters();
    start_workload(1, 40);
    wait_cycles(400);
    registers.expect_read(16'h0000, 32'h4c454343);
    drain();

    // closed gates: counters on idle channels must clear in a reset
    make_counts(4, 7);
    check_counters();
    wait_cycles(300);
    channel_reset(1'b1, 1'b0, DFI_RESET_MIN);
    wait_cycles(40);
    check_counters();
    make_counts(0, 7);
    wait_cycles(300);
    channel_reset(1'b0, 1'b1, DFI_RESET_MIN);
    wait_cycles(40);
    check_counters();
    start_workload(1, 40);
    wait_cycles(300);
  endtask

  // every correctable position, check bits, uncorrectable bursts, counters and log
  task automatic run_ecc();
    logic [383:0] bursts [48];
    logic [799:0] cases [312];
    logic [31:0] side0;
    logic [31:0] side1;
    $readmemh("tests/cases/bursts.hex", bursts);
    $readmemh("tests/cases/read_errors.hex", cases);

    // encoder against the model
    foreach (bursts[i]) begin
      encode(bursts[i][319:64], bursts[i][351:320], side0, side1);
      if (side0 !== bursts[i][63:32] || side1 !== bursts[i][31:0])
        fail($sformatf("bench encoder differs from the model on burst %0d", i));
      requests[i % C].push_back('{write: 1'b1, addr: bursts[i][352 +: ADDR_W], data: bursts[i][319:64],
                                  mask: bursts[i][351:320], gap: 0});
    end

    // read decode against the model
    foreach (cases[i]) begin
      logic [255:0] corrected;
      bit err;
      int class0;
      int class1;
      logic [255:0] data = cases[i][799:544];
      logic [15:0] check = read_check(data) ^ cases[i][287:272];
      decode(data ^ cases[i][543:288], check, corrected, err, class0, class1);
      if (corrected !== cases[i][271:16] || err !== cases[i][16'd0] || class0 != cases[i][5:4] || class1 != cases[i][9:8])
        fail($sformatf("bench decoder differs from the model on case %0d", i));
      requests[i % C].push_back(write_request(ADDR_W'({4'(i % C), 8'hec, 16'(i)}), data));
    end
    wait_cycles(600);
    foreach (cases[i]) begin
      requests[i % C].push_back(read_request(ADDR_W'({4'(i % C), 8'hec, 16'(i)})));
      injections[i % C].push_back('{data_flip: cases[i][543:288], check_flip: cases[i][287:272]});
      file_responses[i % C].push_back('{data: cases[i][271:16], err: cases[i][0]});
    end
    wait_cycles(400);
    for (int c = 0; c < C; c++)
      if (file_responses[c].size() > 0)
        fail($sformatf("channel %0d: %0d read cases never answered", c, file_responses[c].size()));
    check_counters();

    // every data bit and check bit of both lanes, on every channel
    for (int c = 0; c < C; c++)
      for (int lane = 0; lane < 2; lane++) begin
        for (int position = 0; position < 136; position++) begin
          inject_t injection = '{data_flip: '0, check_flip: '0};
          if (position < 128)
            injection.data_flip[16*(position / 8) + 8*lane + position % 8] = 1'b1;
          else
            injection.check_flip[8*lane + position - 128] = 1'b1;
          requests[c].push_back(read_request(ADDR_W'({4'(c), 8'hed, 16'(256*lane + position)})));
          injections[c].push_back(injection);
        end
      end
    wait_cycles(1600);
    for (int c = 0; c < C; c++)
      if (injections[c].size() > 0)
        fail($sformatf("channel %0d: %0d single-bit reads never returned", c, injections[c].size()));
    check_counters();

    // counter clear, by either register of a channel
    for (int c = 0; c < C; c += 2)
      registers.write(16'(16'h0100 + 8*c + 4*(c/2 % 2)), 32'h0);
    check_counters();

    // the log: read errors with their addresses and one write flag
    empty_log();
    log_tracking = 1'b1;
    for (int c = 0; c < C; c++) begin
      requests[c].push_back(read_request(ADDR_W'({4'(c), 8'hec, 16'(c)}), 8 * c));
      injections[c].push_back('{data_flip: single_flip(c % 2), check_flip: '0});
      requests[c].push_back(read_request(ADDR_W'({4'(c), 8'hec, 16'(c + 8)}), 60));
      injections[c].push_back('{data_flip: c % 2 ? single_flip(1) : '0, check_flip: c % 2 ? 16'h0003 : 16'h0300});
    end
    wait_cycles(400);
    check_log(2 * C);

    // a write flag on every channel
    for (int c = 0; c < C; c++) begin
      departures[c] = 0;
      flag_departures[c].push_back(1);
      requests[c].push_back(write_request(ADDR_W'({4'(c), 24'he0_0001}), random_data()));
      requests[c].push_back(write_request(ADDR_W'({4'(c), 24'he0_0002}), random_data()));
    end
    drain();
    check_log(C);
    log_tracking = 1'b0;
    check_counters();
  endtask

  // counters stop at their largest value
  task automatic run_saturate();
    for (int c = 0; c < 2; c++) begin
      workload[c] = 1;
      read_percent[c] = 100;
      check_flip_always[c] = (c == 0) ? 16'h0101 : 16'h0303;
    end
    while (accepted[0] < (1 << COUNT_W) + 8 || accepted[1] < (1 << COUNT_W) + 8)
      wait_cycles(256);
    drain();
    for (int c = 0; c < C; c++)
      check_flip_always[c] = '0;
    check_counters();
    for (int c = 0; c < C; c++)
      registers.write(16'(16'h0100 + 8*c + 4*(c % 2)), 32'h0);
    check_counters();
  endtask

  // errors that step the given counters, in the order of the register fields: CE lane 0, CE lane 1,
  // UE lane 0, UE lane 1
  function automatic inject_t counter_errors(logic [3:0] counters);
    inject_t injection = '{data_flip: '0, check_flip: '0};
    if (counters[0])
      injection.data_flip |= single_flip(0);
    if (counters[1])
      injection.data_flip |= single_flip(1);
    if (counters[2])
      injection.check_flip[7:0] = 8'h03;
    if (counters[3])
      injection.check_flip[15:8] = 8'h03;
    return injection;
  endfunction

  // error bursts on one channel at the given edges around a counter clear, and the counters read after it
  task automatic clear_among_errors(int c, logic [3:0] counters, int offsets [$], int tag);
    int sample;
    int clear_edge;
    int steps = 0;
    string edges = "";
    logic [63:0] expected = '0;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    do
      @(negedge clk_dfi);
    while (!reg_edge);
    sample = cycle + 48;
    clear_edge = sample + REQUEST_TO_CLEAR;
    foreach (offsets[i]) begin
      requests[c].push_back(read_request(ADDR_W'({4'(c), 8'hcc, 8'(tag), 8'(i)})));
      injections[c].push_back(counter_errors(counters));
      return_times[c].push_back(clear_edge + offsets[i] - READ_TO_COUNT);
      if (offsets[i] >= 0)
        steps++;
      edges = {edges, (i > 0) ? ", C" : "C"};
      if (offsets[i] != 0)
        edges = {edges, (offsets[i] > 0) ? "+" : "", $sformatf("%0d", offsets[i])};
    end
    for (int k = 0; k < 4; k++)
      if (counters[k])
        expected[16*k +: 16] = 16'(steps);
    wait_cycles(sample - 8 - cycle);
    registers.write(16'(16'h0100 + 8*c + 4*(tag % 2)), 32'h0);
    wait_cycles(16);

    registers.read(16'(16'h0100 + 8*c), corrected);
    registers.read(16'(16'h0104 + 8*c), uncorrectable);
    if ({uncorrectable, corrected} !== expected)
      fail($sformatf("channel %0d: counters %h after a clear at %0d with errors on counters %b at %s, expected %h",
                     c, {uncorrectable, corrected}, clear_edge, counters, edges, expected));
  endtask

  // read errors at a counter clear's edge and on the edges around it
  // Bursts come at most every second edge, so each set of counters takes two clears: errors one edge
  // before and one after the clearing edge C, then at C-2, C and C+2.
  task automatic run_counter_clear();
    localparam logic [3:0] PAIRS [4] = '{4'b0011, 4'b1001, 4'b0110, 4'b1100};
    // Channels 0 to 3 saturate two counters each, by check-bit flips on every read (one bit is a
    // correctable error, two an uncorrectable one), and one of the two steps again at the clearing edge.
    localparam logic [3:0] SATURATED [4] = '{4'b1001, 4'b0110, 4'b0011, 4'b1100};
    localparam logic [15:0] SATURATING_FLIP [4] = '{16'h0301, 16'h0103, 16'h0101, 16'h0303};
    localparam logic [3:0] STEPPED_AT_CLEAR [4] = '{4'b0001, 4'b0100, 4'b0010, 4'b1000};
    int start [4];
    bit saturating;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [63:0] counts;

    // one counter
    for (int c = 0; c < C; c++) begin
      clear_among_errors(c, 4'(1 << (c % 4)), '{-1, 1}, 0);
      clear_among_errors(c, 4'(1 << (c % 4)), '{-2, 0, 2}, 1);
    end

    // two counters stepped by one burst, one on each lane
    for (int c = 0; c < C; c++) begin
      clear_among_errors(c, PAIRS[c % 4], '{-1, 1}, 2);
      clear_among_errors(c, PAIRS[c % 4], '{-2, 0, 2}, 3);
    end

    // saturated counters
    for (int c = 0; c < 4; c++) begin
      start[c] = accepted[c];
      workload[c] = 1;
      read_percent[c] = 100;
      check_flip_always[c] = SATURATING_FLIP[c];
    end
    do begin
      wait_cycles(256);
      saturating = 1'b0;
      for (int c = 0; c < 4; c++)
        if (accepted[c] < start[c] + (1 << COUNT_W) + 8)
          saturating = 1'b1;
    end while (saturating);
    drain();
    for (int c = 0; c < 4; c++)
      check_flip_always[c] = '0;
    check_counters();
    for (int c = 0; c < 4; c++) begin
      registers.read(16'(16'h0100 + 8*c), corrected);
      registers.read(16'(16'h0104 + 8*c), uncorrectable);
      counts = {uncorrectable, corrected};
      for (int k = 0; k < 4; k++)
        if (SATURATED[c][k] && counts[16*k +: 16] !== 16'hffff)
          fail($sformatf("channel %0d: counters %h after %0d reads with errors on counters %b, expected ffff in each",
                         c, counts, accepted[c] - start[c], SATURATED[c]));
    end

    // the clear, with an error at its edge on one saturated counter
    for (int c = 0; c < 4; c++)
      clear_among_errors(c, STEPPED_AT_CLEAR[c], '{-2, 0}, 4 + c);
    check_counters();
  endtask

  // register map, WLAT rules, log overflow
  task automatic run_registers();
    logic [31:0] value;
    registers.expect_read(16'h0000, 32'h4c454343);
    registers.expect_read(16'h0020, 0);
    registers.expect_read(16'h00fc, 0);
    registers.expect_read(16'h0140, 0);
    registers.expect_read(16'hfffc, 0);
    registers.write(16'h0020, 32'hffff_ffff);
    registers.expect_read(16'h0020, 0);
    registers.write(16'h0000, 32'h0);
    registers.expect_read(16'h0000, 32'h4c454343);

    // WLAT range
    registers.expect_read(16'h0004, WLAT_RESET, 32'hff);
    registers.write(16'h0004, WLAT_MIN - 1);
    registers.expect_read(16'h0008, 32'h1, 32'h3);
    registers.expect_read(16'h0004, WLAT_RESET, 32'hff);
    registers.write(16'h0008, 32'h1);
    registers.expect_read(16'h0008, 32'h0, 32'hffff);
    registers.write(16'h0004, 2 * WINDOW_DEPTH + 1);
    registers.expect_read(16'h0008, 32'h1, 32'h3);
    registers.write(16'h0008, 32'h1);
    program_wlat(WLAT_MIN);
    program_wlat(2 * WINDOW_DEPTH);
    program_wlat(WLAT_MID);

    // refused while a channel is busy
    workload[2] = 1;
    read_percent[2] = 0;
    workload[5] = 1;
    read_percent[5] = 0;
    wait_cycles(60);
    registers.expect_read(16'h0008, 32'h0000_2400, 32'hff00);
    registers.write(16'h0004, 50);
    registers.expect_read(16'h0004, WLAT_MID, 32'hff);
    registers.expect_read(16'h0008, 32'h1, 32'h3);
    drain();
    registers.expect_read(16'h0008, 32'h1, 32'hffff);
    registers.write(16'h0008, 32'h1);
    registers.expect_read(16'h0008, 32'h0, 32'hffff);

    // log overflow and pop on an empty log
    empty_log();
    log_tracking = 1'b1;
    for (int i = 0; i < LOG_DEPTH + 4; i++) begin
      requests[i % C].push_back(read_request(ADDR_W'({4'(i % C), 8'h10, 16'(i)})));
      injections[i % C].push_back('{data_flip: single_flip(i % 2), check_flip: '0});
      wait_cycles(40);
    end
    wait_cycles(100);
    registers.expect_read(16'h0008, 32'h2, 32'h3);
    for (int c = 0; c < 4; c++)
      void'(expected_log[c].pop_back());
    check_log(LOG_DEPTH);
    registers.write(16'h0018, 32'h0);
    registers.expect_read(16'h000C, 0, 32'h1f);
    registers.write(16'h0008, 32'h2);
    registers.expect_read(16'h0008, 32'h0, 32'h3);

    // the register reset empties the log
    for (int c = 0; c < 2; c++) begin
      requests[c].push_back(read_request(ADDR_W'({4'(c), 8'h11, 16'h0})));
      injections[c].push_back('{data_flip: '0, check_flip: 16'h0003});
    end
    wait_cycles(100);
    registers.expect_read(16'h000C, 2, 32'h1f);
    register_reset(REG_RESET_MIN);
    wait_cycles(20);
    registers.expect_read(16'h000C, 0, 32'h1f);
    registers.expect_read(16'h0004, WLAT_MID, 32'hff);
    log_tracking = 1'b0;
    check_counters();

    // back-to-back read errors on one channel overrun its event register
    for (int c = 0; c < C; c++) begin
      log_t sent [$];
      logic [31:0] count;
      logic [31:0] info;
      logic [31:0] addr;
      int next = 0;
      empty_log();
      registers.expect_read(16'h0008, 32'h0, 32'h3);
      for (int k = 0; k < 6; k++) begin
        logic [ADDR_W-1:0] read_addr = ADDR_W'({4'(c), 8'h12, 16'(k)});
        requests[c].push_back(read_request(read_addr));
        if (k % 2 == 0)
          injections[c].push_back('{data_flip: single_flip(k % 4 / 2), check_flip: '0});
        else
          injections[c].push_back('{data_flip: '0, check_flip: 16'h0300});
        sent.push_back('{kind: k % 2 ? 2 : 1, entry: 0, addr: read_addr});
      end
      wait_cycles(120);
      registers.expect_read(16'h0008, 32'h2, 32'h3);
      registers.read(16'h000C, count);
      if (count == 0 || count >= sent.size())
        fail($sformatf("channel %0d: %0d of %0d back-to-back events logged", c, count, sent.size()));
      for (int i = 0; i < count; i++) begin
        registers.read(16'h0010, info);
        registers.read(16'h0014, addr);
        registers.write(16'h0018, 32'h0);
        while (next < sent.size() && addr[ADDR_W-1:0] != sent[next].addr)
          next++;
        if (next >= sent.size() || !info[31] || info[18:16] != c || info[25:24] != sent[next].kind || info[6:0] != 0)
          fail($sformatf("channel %0d: log entry %h address %h is not one of the events in order", c, info, addr));
        next++;
      end
    end
    check_counters();

    // a counter read on the clk_reg edge of an increment and on the edges around it
    for (int offset = -3; offset <= 2; offset++) begin
      int c = offset + 3;
      int sample;
      logic [31:0] start_value;
      logic [31:0] value;
      registers.read(16'(16'h0100 + 8*c), start_value);
      do
        @(negedge clk_dfi);
      while (!reg_edge);
      sample = cycle + 40;
      // word 0 is sampled at d = sample + offset - 3 and the counter steps at d + 4
      return_at[c] = sample + offset - 3;
      requests[c].push_back(read_request(ADDR_W'({4'(c), 8'h13, 16'(offset + 8)})));
      injections[c].push_back('{data_flip: single_flip(0), check_flip: '0});
      wait_cycles(sample - 8 - cycle);
      registers.read(16'(16'h0100 + 8*c), value);
      if (value !== start_value + (offset < -1 ? 1 : 0))
        fail($sformatf("channel %0d: counter read sampled at %0d with the increment at %0d gives %h, expected %h",
                       c, sample, sample + offset, value, start_value + (offset < -1 ? 1 : 0)));
      registers.expect_read(16'(16'h0100 + 8*c), start_value + 1);
    end
    check_counters();
    run_log_timing();
    run_log_collision();
    run_log_in_register_reset();
    run_log_reset_order();
  endtask

  // events while the register domain is in reset wait in their event registers, and one
  // that finds its register full is dropped without setting STATUS[1]
  task automatic run_log_in_register_reset();
    int start;
    logic [31:0] count;
    logic [31:0] info;
    logic [31:0] addr;
    bit found [3];
    logic [ADDR_W-1:0] sent [3];
    wait_quiet();
    empty_log();
    do
      @(negedge clk_dfi);
    while (!reg_edge);
    start = cycle;
    for (int k = 0; k < 3; k++) begin
      int c = (k == 2) ? 1 : 0;
      sent[k] = ADDR_W'({4'(c), 8'h16, 16'(k)});
      requests[c].push_back(read_request(sent[k]));
      injections[c].push_back('{data_flip: single_flip(k % 2), check_flip: '0});
      return_times[c].push_back(start + 60 + 10 * k);
    end
    register_reset(4 * REG_RESET_MIN);
    wait_cycles(4 * REG_USABLE);
    registers.read(16'h000C, count);
    if (count[4:0] != 2)
      fail($sformatf("log holds %0d entries after events in a register reset, expected 2", count[4:0]));
    for (int i = 0; i < count[4:0]; i++) begin
      registers.read(16'h0010, info);
      registers.read(16'h0014, addr);
      registers.write(16'h0018, 32'h0);
      for (int k = 0; k < 3; k++)
        if (addr[ADDR_W-1:0] == sent[k] && info[31] && info[18:16] == sent[k][27:24])
          found[k] = 1'b1;
    end
    if (!found[0] || found[1] || !found[2])
      fail($sformatf("events in a register reset: logged %b of the first, the dropped second and the other channel's",
                     {found[0], found[1], found[2]}));
    registers.expect_read(16'h0008, 32'h0, 32'h2);
  endtask

  // events of two channels that wait through a register reset are taken lowest channel
  // first, whichever parity of clk_reg edges they spend in reset
  task automatic run_log_reset_order();
    int pairs [2][2] = '{'{0, 2}, '{3, 5}};
    // reset length, then the edges at which the two events enter, after the pin falls
    int cases [4][3] = '{'{REG_RESET_MIN, 16, 16}, '{REG_RESET_MIN + 4, 16, 20},
                         '{REG_RESET_MIN, 20, 17}, '{REG_RESET_MIN + 4, 22, 19}};
    for (int pair = 0; pair < 2; pair++) begin
      for (int k = 0; k < 4; k++) begin
        int fall;
        int entry [2];
        logic [ADDR_W-1:0] sent [2];
        logic [31:0] info;
        logic [31:0] addr;
        string name;
        wait_quiet();
        empty_log();
        do
          @(negedge clk_dfi);
        while (!reg_edge);
        fall = cycle + 56;
        name = $sformatf("channels %0d and %0d, events %0d and %0d clk_dfi edges into a register reset of %0d",
                         pairs[pair][0], pairs[pair][1], cases[k][1], cases[k][2], cases[k][0]);

        for (int i = 0; i < 2; i++) begin
          int c = pairs[pair][i];
          entry[i] = fall + cases[k][i + 1];
          sent[i] = ADDR_W'({4'(c), 8'h17, 8'(4 * pair + k), 8'(i)});
          requests[c].push_back(read_request(sent[i]));
          injections[c].push_back('{data_flip: single_flip(i), check_flip: '0});
          return_times[c].push_back(entry[i] - READ_TO_EVENT);
        end

        wait_cycles(fall - 1 - cycle);
        register_reset(cases[k][0]);
        wait_cycles(4 * REG_USABLE);

        // entry edges as planned, since a late read command moves its return
        for (int i = 0; i < 2; i++)
          if (read_started[pairs[pair][i]] + READ_TO_EVENT != entry[i])
            fail($sformatf("%s: event of channel %0d entered at %0d, planned %0d", name, pairs[pair][i],
                           read_started[pairs[pair][i]] + READ_TO_EVENT, entry[i]));

        // head, pop, head, pop
        registers.expect_read(16'h000C, 2, 32'h1f);
        for (int i = 0; i < 2; i++) begin
          logic [31:0] expected = {1'b1, 5'b0, 2'(CLASS_CORRECTED), 5'b0, 3'(pairs[pair][i]), 16'b0};
          registers.read(16'h0010, info);
          registers.read(16'h0014, addr);
          registers.write(16'h0018, 32'h0);
          if (info !== expected || addr[ADDR_W-1:0] !== sent[i])
            fail($sformatf("%s: log entry %0d is %h address %h, expected %h address %h", name, i, info,
                           addr[ADDR_W-1:0], expected, sent[i]));
        end
        registers.expect_read(16'h000C, 0, 32'h1f);
        registers.expect_read(16'h0008, 32'h0, 32'h2);
      end
    end
  endtask

  // takes and drops of the log against its model: read errors on every channel at
  // chosen edges, with STATUS, head and pop accesses around them at every clk_reg phase
  task automatic run_log_timing();
    localparam int ROUNDS = 8;
    logic [31:0] value;
    int left;
    stop_traffic();
    wait_cycles(100);
    empty_log();
    wait_cycles(20);
    model_reset();
    log_model_on = 1'b1;
    for (int round = 0; round < ROUNDS; round++) begin
      int base;
      int last = 0;
      do
        @(negedge clk_dfi);
      while (!reg_edge);
      base = cycle + 96;

      // one to three errors a channel, spaced 2 to 13 edges apart, and in the last two rounds
      // four to six, spaced so that most are taken and the log fills; the first round starts
      // on one channel, which fixes the round-robin order
      for (int c = 0; c < C; c++) begin
        bit fill = (round >= ROUNDS - 2);
        int events = fill ? 4 + c % 3 : 1 + (round + c) % 3;
        int at = base + (c * 5 + round * 3) % 8;
        if (round == 0 && c == 0)
          at = base - 24;
        for (int k = 0; k < events; k++) begin
          requests[c].push_back(read_request(ADDR_W'({4'(c), 8'h14, 8'(round), 8'(k)})));
          if ((k + c + round) % 3 == 2)
            injections[c].push_back('{data_flip: '0, check_flip: 16'h0300});
          else
            injections[c].push_back('{data_flip: single_flip((k + c) % 2), check_flip: '0});
          return_times[c].push_back(at);
          if (at > last)
            last = at;
          at += (fill ? 14 : 2) + (c * 7 + round * 5 + k * 3) % 12;
        end
      end

      wait_cycles(base - 40 + 4 * (round % 4) - cycle);
      while (cycle < last + 80) begin
        if (round % 2 == 0) begin
          registers.read(16'h0008, value);
          registers.write(16'h0008, 32'h2);
        end else begin
          registers.read(16'h0010, value);
          registers.read(16'h0014, value);
          registers.write(16'h0018, 32'h0);
          registers.read(16'h0008, value);
        end
      end

      // what is left, read and popped
      registers.read(16'h000C, value);
      left = value[4:0];
      repeat (left) begin
        registers.read(16'h0010, value);
        registers.read(16'h0014, value);
        registers.write(16'h0018, 32'h0);
      end
      registers.read(16'h000C, value);
      registers.read(16'h0008, value);
      registers.write(16'h0008, 32'h2);
    end
    wait_cycles(8);
    log_model_on = 1'b0;
    if (log_arrivals.size() > 0)
      fail($sformatf("log model: %0d events never arrived", log_arrivals.size()));
    foreach (model_cases[i]) begin
      $display("log model: %0d of %s", model_cases[i], model_case_names[i]);
      if (model_cases[i] == 0)
        fail($sformatf("log model: no %s", model_case_names[i]));
    end
  endtask

  // a read error and the write error of a round on one channel: the read's event is placed
  // from five edges before to two edges after the edge at which the replay request rises,
  // one offset a channel, after a first round that measures when the request rises
  task automatic run_log_collision();
    int rise [C];
    int arrival [C];
    int start;
    logic [31:0] count;
    logic [31:0] info;
    logic [31:0] addr;
    int reads [C];
    int writes [C];
    wait_quiet();
    program_wlat(16);
    for (int pass = 0; pass < 2; pass++) begin
      wait_quiet();
      empty_log();
      do
        @(negedge clk_dfi);
      while (!reg_edge);
      start = cycle;
      for (int c = 0; c < C; c++) begin
        replay_rise[c] = -1;
        departures[c] = 0;
        replay_departures[c] = 0;
        flag_departures[c].delete();
        flag_departures[c].push_back(0);
        requests[c].push_back(write_request(ADDR_W'({4'(c), 8'h15, 8'(pass), 8'h0}), random_data()));
        if (pass == 1) begin
          arrival[c] = start + rise[c] + c - 5;
          requests[c].push_back(read_request(ADDR_W'({4'(c), 8'h15, 8'h2, 8'h0})));
          if (c % 2 == 0)
            injections[c].push_back('{data_flip: single_flip(0), check_flip: '0});
          else
            injections[c].push_back('{data_flip: '0, check_flip: 16'h0003});
          return_times[c].push_back(arrival[c] - READ_TO_EVENT);
        end
      end
      drain();
      for (int c = 0; c < C; c++) begin
        if (replay_rise[c] < 0)
          fail($sformatf("channel %0d: no replay request", c));
        if (pass == 0)
          rise[c] = replay_rise[c] - start;
      end
    end

    // one of the two is kept: the read when it arrives first, the write error when it
    // arrives first or at the same edge; the write error enters at the edge at which the
    // request rises or at the one before, so at one offset either outcome is right
    registers.read(16'h000C, count);
    for (int c = 0; c < C; c++) begin
      reads[c] = 0;
      writes[c] = 0;
    end
    for (int i = 0; i < count[4:0]; i++) begin
      int c;
      registers.read(16'h0010, info);
      registers.read(16'h0014, addr);
      registers.write(16'h0018, 32'h0);
      c = info[18:16];
      if (info[25:24] == 3 && addr[ADDR_W-1:0] == ADDR_W'({4'(c), 8'h15, 8'h1, 8'h0}))
        writes[c]++;
      else if (info[25:24] == (c % 2 == 0 ? 1 : 2) && addr[ADDR_W-1:0] == ADDR_W'({4'(c), 8'h15, 8'h2, 8'h0}))
        reads[c]++;
      else
        fail($sformatf("log entry %h address %h not expected", info, addr));
    end
    for (int c = 0; c < C; c++) begin
      int offset = arrival[c] - replay_rise[c];
      $display("channel %0d: read event %0d edges from the replay request, %0d read and %0d write entries",
               c, offset, reads[c], writes[c]);
      if (offset < -5 || offset > 2)
        fail($sformatf("channel %0d: replay request rose at %0d, the first round gave %0d", c, replay_rise[c],
                       start + rise[c]));
      else if (reads[c] + writes[c] != 1 || (offset <= -2 && reads[c] != 1) || (offset >= 0 && writes[c] != 1))
        fail($sformatf("channel %0d: read event %0d edges from the replay request gave %0d read and %0d write entries",
                       c, offset, reads[c], writes[c]));
    end
    registers.expect_read(16'h0008, 32'h2, 32'h2);
    registers.write(16'h0008, 32'h2);
    check_counters();
  endtask

  // watchdog
  initial begin
    #(400us);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int c = 0; c < C; c++) begin
      read_latency[c] = 6 + c;
      mask_percent[c] = 20;
    end
    full_reset();
    wait_cycles(CTL_USABLE + 4);
    $display("run %s, period %0.4f ns, seed %0d", test, period_ns, seed);
    case (test)
      "workload": run_workload();
      "raw": run_read_after_write();
      "replay": run_replay();
      "replay_full": run_replay_full();
      "replay_late": run_replay_late();
      "flags": run_flags();
      "reset_alone": run_reset_alone();
      "reset_min": run_reset_min();
      "shift": run_shift();
      "ecc": run_ecc();
      "saturate": run_saturate();
      "registers": run_registers();
      "counter_clear": run_counter_clear();
      default: fail($sformatf("no run named %s", test));
    endcase
    drain();
    for (int c = 0; c < C; c++)
      if (ctl_rpl_valid[c] !== 1'b0 || ctl_req_ready[c] !== 1'b1)
        fail($sformatf("channel %0d: not idle at the end", c));
    end_check = 1'b1;
    wait_cycles(1);
    end_check = 1'b0;
    for (int c = 0; c < C; c++)
      $display("channel %0d: %0d requests, %0d read responses, %0d DFI write bursts, %0d replay rounds",
               c, accepted[c], responses[c], departures[c], rounds[c]);
    $display("clk_phase: %0d clk_dfi edges checked after %0d phase loads, %0d wrong", phase_checks, phase_loads,
             phase_misses);
    if (phase_checks == 0)
      fail("clk_phase was never checked");
    else if (phase_misses > 0)
      fail($sformatf("clk_phase wrong before %0d of %0d clk_dfi edges", phase_misses, phase_checks));
    if (read_latency_worst > 0)
      $display("FIGURE read_latency_cycles %0d", read_latency_worst);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
