module lecc_chan_tb;

  import lecc_pkg::*;

  localparam logic [ADDR_W-1:0] BASE = ADDR_W'(28'h0c3_0000);
  localparam int STAGED = 6;
  // counter pairs that one burst can step: CE on both lanes, CE lane 0 with UE lane 1, and so on
  localparam logic [3:0] PAIRS [4] = '{4'b0011, 4'b1001, 4'b0110, 4'b1100};

  logic clk_dfi = 1'b0;
  logic clk_ctl = 1'b0;
  logic rst_dfi_n = 1'b0;
  logic rst_ctl_n = 1'b0;

  logic                    ctl_req_valid = 1'b0;
  logic                    ctl_req_ready;
  logic                    ctl_req_write = 1'b1;
  logic [ADDR_W-1:0]       ctl_req_addr = '0;
  logic [BURST_BITS-1:0]   ctl_req_wdata = '0;
  logic [MASK_BITS-1:0]    ctl_req_wmask = '1;
  logic                    ctl_rd_grant;
  logic                    ctl_rsp_valid;
  logic [BURST_BITS-1:0]   ctl_rsp_rdata;
  logic                    ctl_rsp_err;
  logic                    dfi_wr_valid;
  logic [WORD_BITS-1:0]    dfi_wr_data;
  logic [SIDE_BITS-1:0]    dfi_wr_side;
  logic                    dfi_rd_valid = 1'b0;
  logic [WORD_BITS-1:0]    dfi_rd_data = '0;
  logic [15:0]             dfi_rd_check = '0;
  logic                    dfi_wr_err = 1'b0;
  logic                    cnt_clear = 1'b0;
  logic [4*COUNT_W-1:0]    cnt_value;
  logic                    busy;
  logic                    rb_wr_en;
  logic [ROW_W-1:0]        rb_wr_row;
  logic [ROW_BITS-1:0]     rb_wr_data;
  logic [ROW_BITS-1:0]     rb_rd_data = '0;
  logic                    seq_flag;
  logic [ENTRY_W-1:0]      seq_flag_entry;
  logic                    seq_drained;
  logic [ENTRY_W-1:0]      seq_tail;
  logic [ADDR_W-1:0]       seq_stage_addr;
  logic                    seq_hold = 1'b0;
  logic                    hold_while_idle = 1'b0;
  logic                    seq_round = 1'b0;
  logic                    seq_stage = 1'b0;
  logic [ENTRY_W-1:0]      seq_entry = '0;
  logic                    ev_valid;
  logic                    ev_uncorrectable;
  logic [ADDR_W-1:0]       ev_addr;
  logic [CHAINS_CHAN-1:0]  scan_out;

  real period_ns = 0.9375;
  string test = "window_full";
  int errors = 0;
  int accepted = 0;
  int grants = 0;
  int flags = 0;
  logic [ENTRY_W-1:0] flagged_entry;

  lecc_chan dut (
    .clk_dfi,
    .clk_ctl,
    .rst_dfi_n,
    .rst_ctl_n,
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out,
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
    .dfi_wr_valid,
    .dfi_wr_data,
    .dfi_wr_side,
    .dfi_rd_valid,
    .dfi_rd_data,
    .dfi_rd_check,
    .dfi_wr_err,
    .wlat             (WLAT_W'(2 * WINDOW_DEPTH)),
    .cnt_clear,
    .cnt_value,
    .busy,
    .rb_wr_en,
    .rb_wr_row,
    .rb_wr_data,
    .rb_rd_data,
    .seq_flag,
    .seq_flag_entry,
    .seq_drained,
    .seq_tail,
    .seq_stage_addr,
    .seq_hold,
    .seq_round,
    .seq_stage,
    .seq_entry,
    .seq_go           (1'b0),
    .seq_idle         (~seq_hold | hold_while_idle),
    .ev_valid,
    .ev_uncorrectable,
    .ev_addr
  );

  function automatic void fail(string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endfunction

  // clk_ctl rises on every second clk_dfi edge, as the top's divider gives it
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5ns);
      clk_dfi = ~clk_dfi;
      if (clk_dfi)
        clk_ctl = ~clk_ctl;
    end
  end

  // retry rows as the top's SRAM holds them
  // A row is written on the edge after rb_wr_en. Row 2e is read on the first edge
  // after the partition samples seq_stage and row 2e+1 on the second.
  logic [ROW_BITS-1:0] rows [2 * WINDOW_DEPTH];
  logic [1:0]          stage_seen;
  logic [ENTRY_W-1:0]  stage_entry;
  logic                write_pending;
  logic [ROW_W-1:0]    write_row;
  logic [ROW_BITS-1:0] write_data;

  always @(posedge clk_dfi) begin
    if (write_pending)
      rows[write_row] <= write_data;
    write_pending <= rb_wr_en;
    write_row <= rb_wr_row;
    write_data <= rb_wr_data;
    stage_seen <= {stage_seen[0], seq_stage};
    if (seq_stage)
      stage_entry <= seq_entry;
    if (stage_seen[0])
      rb_rd_data <= rows[{stage_entry[ROW_W-2:0], 1'b0}];
    if (stage_seen[1])
      rb_rd_data <= rows[{stage_entry[ROW_W-2:0], 1'b1}];
  end

  // outcome of each clk_ctl edge
  always @(posedge clk_ctl) begin
    if (rst_ctl_n && ctl_req_valid && ctl_req_ready)
      accepted++;
    if (rst_ctl_n && ctl_rd_grant)
      grants++;
  end

  always @(posedge clk_dfi) begin
    if (rst_dfi_n && seq_flag) begin
      flags++;
      flagged_entry = seq_flag_entry;
    end
  end

  task automatic before_ctl_edge();
    do
      @(negedge clk_dfi);
    while (clk_ctl);
  endtask

  // writes at full rate with every flag set: the first decision freezes the window
  // and no entry retires, so the ring fills while seq_hold stays low
  task automatic fill_window();
    dfi_wr_err = 1'b1;
    repeat (300) begin
      before_ctl_edge();
      ctl_req_valid = 1'b1;
      ctl_req_addr = BASE + ADDR_W'(accepted);
      ctl_req_wdata = {8{accepted}};
    end
    ctl_req_valid = 1'b0;
    dfi_wr_err = 1'b0;
    if (accepted != ENTRIES)
      fail($sformatf("%0d writes accepted into a window of %0d entries that never retires", accepted, ENTRIES));
    if (ctl_req_ready !== 1'b0)
      fail("ready with the window full");
    if (flags != 1 || flagged_entry != '0)
      fail($sformatf("%0d flag decisions, last on entry %0d; expected one on entry 0", flags, flagged_entry));
  endtask

  // each staged entry's address from the edge that captures row 2e until the next stage
  task automatic stage_entries();
    int waited = 0;
    seq_hold = 1'b1;
    while (seq_drained !== 1'b1 && waited < 200) begin
      @(negedge clk_dfi);
      waited++;
    end
    if (seq_drained !== 1'b1)
      fail("not drained under seq_hold");
    @(negedge clk_dfi);
    seq_round = 1'b1;
    @(negedge clk_dfi);
    seq_round = 1'b0;
    for (int entry = 0; entry < STAGED; entry++) begin
      seq_stage = 1'b1;
      seq_entry = ENTRY_W'(entry);
      @(negedge clk_dfi);
      seq_stage = 1'b0;
      repeat (2)
        @(negedge clk_dfi);
      repeat (4) begin
        if (seq_stage_addr !== BASE + ADDR_W'(entry))
          fail($sformatf("staged entry %0d: address %h, expected %h", entry, seq_stage_addr, BASE + ADDR_W'(entry)));
        @(negedge clk_dfi);
      end
    end
    seq_hold = 1'b0;
  endtask

  // errors that step the given counters, in the order of cnt_value: CE lane 0, CE lane 1, UE lane 0, UE lane 1
  function automatic void counter_errors(logic [3:0] counters, output logic [WORD_BITS-1:0] data,
                                         output logic [15:0] check);
    data = '0;
    check = '0;
    if (counters[0])
      data[0] = 1'b1;
    if (counters[1])
      data[8] = 1'b1;
    if (counters[2])
      check[7:0] = 8'h03;
    if (counters[3])
      check[15:8] = 8'h03;
  endfunction

  // read errors at a counter clear's edge and on the edges around it
  // Bursts come at most every second edge, so each set of counters takes two clears: errors one edge
  // before and one after the clearing edge C, then at C-2, C and C+2.
  task automatic count_around_clear(logic [3:0] counters, bit on_edge);
    localparam int CLEAR_EDGE = 12;
    int offsets [$];
    int target;
    int waited = 0;
    logic [WORD_BITS-1:0] error_data;
    logic [15:0] error_check;
    logic [COUNT_W-1:0] expected [4];
    logic [4*COUNT_W-1:0] start;
    if (on_edge)
      offsets = '{-2, 0, 2};
    else
      offsets = '{-1, 1};
    counter_errors(counters, error_data, error_check);

    // a granted read for each burst
    target = grants + offsets.size();
    ctl_req_write = 1'b0;
    repeat (offsets.size()) begin
      int taken = accepted;
      before_ctl_edge();
      ctl_req_valid = 1'b1;
      ctl_req_addr = BASE + ADDR_W'(accepted);
      while (accepted == taken)
        before_ctl_edge();
      ctl_req_valid = 1'b0;
    end
    ctl_req_write = 1'b1;
    while (grants < target && waited < 100) begin
      @(negedge clk_dfi);
      waited++;
    end
    if (grants < target)
      fail($sformatf("%0d of %0d reads granted", grants - target + offsets.size(), offsets.size()));

    // edges counted from the next one, word 0 of each burst at C + offset - 4
    start = cnt_value;
    for (int i = 0; i < 4; i++)
      expected[i] = start[COUNT_W*i +: COUNT_W];
    for (int edge_index = 1; edge_index <= CLEAR_EDGE + 8; edge_index++) begin
      int word = -1;
      foreach (offsets[i]) begin
        if (edge_index == CLEAR_EDGE + offsets[i] - 4)
          word = 0;
        if (edge_index == CLEAR_EDGE + offsets[i] - 3)
          word = 1;
      end
      cnt_clear = (edge_index == CLEAR_EDGE);
      dfi_rd_valid = (word >= 0);
      dfi_rd_data = (word == 0) ? error_data : '0;
      dfi_rd_check = (word == 0) ? error_check : '0;
      @(negedge clk_dfi);

      if (edge_index == CLEAR_EDGE)
        expected = '{default: '0};
      foreach (offsets[i])
        if (edge_index == CLEAR_EDGE + offsets[i])
          for (int k = 0; k < 4; k++)
            if (counters[k] && expected[k] != '1)
              expected[k]++;
      if (cnt_value !== {expected[3], expected[2], expected[1], expected[0]}) begin
        fail($sformatf("counters %b from %h, errors at C%s: cnt_value %h after edge C%s%0d, expected %h", counters,
                       start, on_edge ? "-2, C, C+2" : "-1, C+1", cnt_value, edge_index < CLEAR_EDGE ? "-" : "+",
                       edge_index < CLEAR_EDGE ? CLEAR_EDGE - edge_index : edge_index - CLEAR_EDGE,
                       {expected[3], expected[2], expected[1], expected[0]}));
        break;
      end
    end
    cnt_clear = 1'b0;
    dfi_rd_valid = 1'b0;
    repeat (16)
      @(negedge clk_dfi);
  endtask

  // full-rate reads, returned with errors alternately for two sets of counters, until every counter
  // they step has held 0xFFFF through eight more errors
  task automatic saturate(logic [3:0] first, logic [3:0] second);
    int bursts = 2 * ((1 << COUNT_W) + 8);
    int target = accepted + bursts;
    int granted_before = grants;
    int returned = 0;
    logic [3:0] stepped = first | second;
    logic [WORD_BITS-1:0] error_data [2];
    logic [15:0] error_check [2];
    logic [4*COUNT_W-1:0] expected;
    counter_errors(first, error_data[0], error_check[0]);
    counter_errors(second, error_data[1], error_check[1]);
    for (int k = 0; k < 4; k++)
      expected[COUNT_W*k +: COUNT_W] = stepped[k] ? '1 : cnt_value[COUNT_W*k +: COUNT_W];

    ctl_req_write = 1'b0;
    fork
      begin
        while (accepted < target) begin
          before_ctl_edge();
          ctl_req_valid = (accepted < target);
          ctl_req_addr = BASE + ADDR_W'(accepted);
        end
        ctl_req_valid = 1'b0;
      end
      begin
        int waited = 0;
        while (returned < bursts && waited < 100) begin
          if (grants > granted_before + returned) begin
            dfi_rd_valid = 1'b1;
            dfi_rd_data = error_data[returned % 2];
            dfi_rd_check = error_check[returned % 2];
            @(negedge clk_dfi);
            dfi_rd_data = '0;
            dfi_rd_check = '0;
            @(negedge clk_dfi);
            returned++;
            waited = 0;
          end else begin
            dfi_rd_valid = 1'b0;
            @(negedge clk_dfi);
            waited++;
          end
        end
        dfi_rd_valid = 1'b0;
      end
    join
    ctl_req_write = 1'b1;
    repeat (16)
      @(negedge clk_dfi);

    if (returned < bursts)
      fail($sformatf("%0d of %0d saturating reads granted", returned, bursts));
    if (cnt_value !== expected)
      fail($sformatf("counters %b after %0d errors each: cnt_value %h, expected %h", stepped, bursts / 2,
                     cnt_value, expected));
  endtask

  // gates of an idle channel, seen at the ports
  // The top never raises seq_hold or seq_stage while seq_idle is high. Here both are raised with every
  // wake term low, so the registers that take them sit behind closed gates and must hold.
  task automatic check_idle_gates();
    logic [ADDR_W-1:0] staged_before = seq_stage_addr;
    bit ready_fell = 1'b0;
    rows[0] = {~staged_before, 160'h0};
    hold_while_idle = 1'b1;
    seq_hold = 1'b1;
    seq_stage = 1'b1;
    seq_entry = '0;
    @(negedge clk_dfi);
    seq_stage = 1'b0;
    repeat (12) begin
      @(negedge clk_dfi);
      if (ctl_req_ready !== 1'b1)
        ready_fell = 1'b1;
    end
    if (ready_fell)
      fail("idle channel: ctl_req_ready fell under seq_hold with seq_idle high, so the clk_ctl gate was open");
    if (seq_stage_addr !== staged_before)
      fail("idle channel: seq_stage_addr changed after seq_stage with seq_idle high, so the clk_dfi gate was open");

    // the same inputs with the sequencer busy, so the gates open
    hold_while_idle = 1'b0;
    seq_stage = 1'b1;
    @(negedge clk_dfi);
    seq_stage = 1'b0;
    repeat (6)
      @(negedge clk_dfi);
    if (ctl_req_ready !== 1'b0)
      fail("busy sequencer: ctl_req_ready did not fall under seq_hold");
    if (seq_stage_addr !== ~staged_before)
      fail($sformatf("busy sequencer: seq_stage_addr %h after staging entry 0, expected %h", seq_stage_addr, ~staged_before));

    // ready returns within the edges that the gates linger
    seq_hold = 1'b0;
    repeat (4)
      @(negedge clk_dfi);
    if (ctl_req_ready !== 1'b1)
      fail("ready not set again in the edges before the gates closed");
  endtask

  // the counter_clear run saturates every counter twice, at about 250 us each time
  initial begin
    #(40us);
    if (test == "counter_clear")
      #(560us);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    repeat (20)
      @(negedge clk_dfi);
    before_ctl_edge();
    rst_dfi_n = 1'b1;
    rst_ctl_n = 1'b1;
    repeat (16)
      @(negedge clk_dfi);
    $display("run %s, period %0.4f ns", test, period_ns);
    check_idle_gates();
    case (test)
      "window_full": begin
        fill_window();
        stage_entries();
      end
      "counter_clear": begin
        for (int counter = 0; counter < 4; counter++) begin
          count_around_clear(4'(1 << counter), 1'b0);
          count_around_clear(4'(1 << counter), 1'b1);
        end

        // two counters stepped by one burst, one on each lane
        foreach (PAIRS[i]) begin
          count_around_clear(PAIRS[i], 1'b0);
          count_around_clear(PAIRS[i], 1'b1);
        end

        // all four counters saturated, then a clear with errors at its edge on two of them
        saturate(4'b1001, 4'b0110);
        count_around_clear(4'b1001, 1'b1);
        saturate(4'b1001, 4'b0110);
        count_around_clear(4'b0110, 1'b1);
      end
      default: fail($sformatf("no run named %s", test));
    endcase
    repeat (8)
      @(negedge clk_dfi);
    $display("%0d requests accepted, %0d flag decisions", accepted, flags);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
