module lecc_tb_score
  import lecc_pkg::*;
  import lecc_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input logic              clk_dfi,
  input logic              req_valid,
  input logic              req_ready,
  input logic              req_write,
  input logic [ADDR_W-1:0] req_addr,
  input logic [255:0]      req_wdata,
  input logic [31:0]       req_wmask,
  input logic              rd_grant,
  input logic              rsp_valid,
  input logic [255:0]      rsp_rdata,
  input logic              rsp_err,
  input logic              rpl_valid,
  input logic              rpl_ready,
  input logic [ADDR_W-1:0] rpl_addr,
  input logic              wr_valid,
  input logic [127:0]      wr_data,
  input logic [31:0]       wr_side,
  input logic              rd_valid,
  input logic [127:0]      rd_data,
  input logic [15:0]       rd_check,
  input logic              wr_err,
  input logic              return_valid,
  input logic [255:0]      return_clean
);

  typedef struct {
    int serial;
    logic [ADDR_W-1:0] addr;
    logic [255:0] data;
    logic [31:0] side0;
    logic [31:0] side1;
    int departure;
    bit passed;
    int pass_time;
  } entry_t;

  typedef struct {
    int due;
    logic [127:0] data;
    logic [31:0] side;
  } word_t;

  typedef struct {
    logic [ADDR_W-1:0] addr;
    int accepted;
    int older;
    logic [255:0] expected;
    bit known;
    int granted;
  } read_t;

  typedef struct {
    int due;
    int sampled;
    logic [255:0] data;
    bit err;
  } response_expect_t;

  typedef struct {
    int step;
    int class0;
    int class1;
  } count_step_t;

  localparam int IDLE = 0;
  localparam int PENDING = 1;
  localparam int ACTIVE = 2;

  entry_t entries [$];
  word_t writes_due [$];
  read_t waiting [$];
  read_t granted [$];
  response_expect_t responses_due [$];
  count_step_t count_steps [$];
  logic [255:0] written [logic [ADDR_W-1:0]];
  bit unknown [logic [ADDR_W-1:0]];
  bit flag_seen [1024];

  int serial;
  int checked;
  bit frozen;
  int round_state;
  int round_first;
  int round_pending;
  int round_serials [$];
  int round_next;
  int round_wait_since;
  int last_grant;
  bit flushed;

  logic ready_before;
  logic replay_before;
  logic [ADDR_W-1:0] replay_addr_before;
  logic [ADDR_W-1:0] response_addr;
  bit read_second;
  int read_first_edge;
  logic [127:0] read_first_word;
  logic [15:0] read_first_check;
  logic [255:0] read_clean;
  bit read_clean_valid;
  logic read_head_eligible;
  logic [255:0] rdata_before;
  logic err_before;
  bit hold_known;

  initial begin
    serial = 0;
    checked = 0;
    frozen = 1'b0;
    round_state = IDLE;
    round_pending = -1;
    read_second = 1'b0;
  end

  function automatic int position(int entry_serial);
    return entry_serial - entries[0].serial;
  endfunction

  function automatic logic [255:0] expected_data(logic [ADDR_W-1:0] addr);
    // an if, not a conditional operator: the simulator evaluates both arms of ?: and then gives
    // the element's default (random under a random initial state) for a key that is not there
    if (written.exists(addr))
      return written[addr];
    return initial_data(addr);
  endfunction

  function automatic void flush();
    foreach (entries[i]) begin
      if (!entries[i].passed)
        unknown[entries[i].addr] = 1'b1;
    end
    entries.delete();
    writes_due.delete();
    waiting.delete();
    granted.delete();
    responses_due.delete();
    count_steps.delete();
    checked = serial;
    frozen = 1'b0;
    round_state = IDLE;
    round_pending = -1;
    round_serials.delete();
    read_second = 1'b0;
    clear_counters(CHANNEL);
    foreach (flag_seen[i])
      flag_seen[i] = 1'b0;
  endfunction

  // a write accepted at a clk_ctl edge
  function automatic void accept_write();
    entry_t entry;
    int live = 0;
    foreach (entries[i])
      if (!(entries[i].passed && entries[i].pass_time + 1 <= cycle))
        live++;
    if (live >= ENTRIES)
      fail($sformatf("channel %0d: write accepted with %0d entries in the window", CHANNEL, live));
    if (round_state == ACTIVE)
      fail($sformatf("channel %0d: write accepted during a replay round", CHANNEL));
    if (round_state == PENDING && cycle > round_wait_since)
      stale_accepts[CHANNEL][(wlat + FLAG_P + WRITE_LATENCY) % 2]++;
    entry.serial = serial;
    entry.addr = req_addr;
    entry.data = req_wdata;
    encode(req_wdata, req_wmask, entry.side0, entry.side1);
    entry.departure = cycle + WRITE_LATENCY;
    entry.passed = 1'b0;
    entry.pass_time = 0;
    entries.push_back(entry);
    serial++;
    next_serial[CHANNEL] = serial;
    writes_due.push_back('{due: cycle + WRITE_LATENCY, data: req_wdata[127:0], side: entry.side0});
    writes_due.push_back('{due: cycle + WRITE_LATENCY + 1, data: req_wdata[255:128], side: entry.side1});
    written[req_addr] = merge(expected_data(req_addr), req_wdata, req_wmask);
    if (unknown.exists(req_addr) && req_wmask == '1)
      unknown.delete(req_addr);
  endfunction

  function automatic void accept_read();
    read_t read;
    if (waiting.size() >= READ_QUEUE)
      fail($sformatf("channel %0d: read accepted with %0d reads waiting", CHANNEL, waiting.size()));
    if (round_state == ACTIVE)
      fail($sformatf("channel %0d: read accepted during a replay round", CHANNEL));
    read.addr = req_addr;
    read.accepted = cycle;
    read.older = serial;
    read.expected = expected_data(req_addr);
    read.known = !unknown.exists(req_addr);
    read.granted = 0;
    waiting.push_back(read);
  endfunction

  // earliest edge at which the head read may be granted, or -1 while a match is live
  function automatic int grant_earliest(read_t read);
    int earliest = read.accepted + 2;
    foreach (entries[i]) begin
      if (entries[i].serial < read.older && entries[i].addr == read.addr) begin
        if (!entries[i].passed)
          return -1;
        if (entries[i].pass_time + 1 > earliest)
          earliest = entries[i].pass_time + 1;
      end
    end
    return earliest;
  endfunction

  function automatic void grant();
    read_t read;
    int earliest;
    if (waiting.size() == 0) begin
      fail($sformatf("channel %0d: read grant with no read waiting", CHANNEL));
      return;
    end
    read = waiting.pop_front();
    earliest = grant_earliest(read);
    if (earliest < 0)
      fail($sformatf("channel %0d: read of %h granted while an older write to it is in the window", CHANNEL, read.addr));
    else if (cycle < earliest)
      fail($sformatf("channel %0d: read of %h granted at %0d, earliest %0d", CHANNEL, read.addr, cycle, earliest));
    read.granted = cycle;
    last_grant = cycle;
    granted.push_back(read);
  endfunction

  function automatic void decide();
    int at;
    if (frozen || checked >= serial || entries.size() == 0)
      return;
    at = position(checked);
    if (at < 0 || at >= entries.size() || entries[at].departure < 0)
      return;
    if (cycle < entries[at].departure + wlat + FLAG_P)
      return;
    if (flag_seen[(entries[at].departure + wlat) % 1024]) begin
      frozen = 1'b1;
      if (round_state == IDLE) begin
        round_state = PENDING;
        round_first = checked;
        round_wait_since = cycle;
      end else if (round_pending < 0) begin
        round_pending = checked;
      end
    end else begin
      entries[at].passed = 1'b1;
      entries[at].pass_time = cycle;
      checked++;
    end
  endfunction

  function automatic void start_round();
    int at = position(round_first);
    if (entries.size() > 0 && entries[entries.size() - 1].departure >= 0
        && entries[entries.size() - 1].departure + 1 > cycle)
      fail($sformatf("channel %0d: replay requested before the accepted writes left", CHANNEL));
    round_serials.delete();
    for (int i = at; i < entries.size(); i++) begin
      round_serials.push_back(entries[i].serial);
      entries[i].departure = -1;
    end
    round_next = 0;
    checked = round_first;
    frozen = 1'b0;
    round_state = ACTIVE;
    round_wait_since = cycle;
    rounds[CHANNEL]++;
    if (log_tracking)
      expected_log[CHANNEL].push_back('{kind: 3, entry: round_first % ENTRIES, addr: entries[at].addr});
  endfunction

  function automatic void accept_replay();
    int at;
    if (round_state != ACTIVE || round_next >= round_serials.size()) begin
      fail($sformatf("channel %0d: replay request accepted outside a round", CHANNEL));
      return;
    end
    at = position(round_serials[round_next]);
    if (replay_addr_before !== entries[at].addr)
      fail($sformatf("channel %0d: replay address %h, expected %h (entry %0d)", CHANNEL,
                     replay_addr_before, entries[at].addr, round_serials[round_next] % ENTRIES));
    writes_due.push_back('{due: cycle + WRITE_LATENCY, data: entries[at].data[127:0], side: entries[at].side0});
    writes_due.push_back('{due: cycle + WRITE_LATENCY + 1, data: entries[at].data[255:128], side: entries[at].side1});
    entries[at].departure = cycle + WRITE_LATENCY;
    replay_log[CHANNEL].push_back(round_serials[round_next]);
    round_next++;
    round_wait_since = cycle;
    if (round_next == round_serials.size()) begin
      if (round_pending >= 0) begin
        round_state = PENDING;
        round_first = round_pending;
        round_pending = -1;
      end else begin
        round_state = IDLE;
      end
    end
  endfunction

  function automatic void read_returned();
    logic [255:0] corrected;
    bit err;
    int class0;
    int class1;
    read_t read;
    decode({rd_data, read_first_word}, read_first_check, corrected, err, class0, class1);
    if (granted.size() == 0) begin
      fail($sformatf("channel %0d: read data with no granted read", CHANNEL));
      return;
    end
    read = granted.pop_front();
    if (read_clean_valid && read.known && read_clean !== read.expected)
      fail($sformatf("channel %0d: read of %h granted at %0d saw data that a write in the window had not yet made good",
                     CHANNEL, read.addr, read.granted));
    responses_due.push_back('{due: next_ctl_edge(read_first_edge + READ_TO_RESPONSE),
                             sampled: read_first_edge, data: corrected, err: err});
    count_steps.push_back('{step: read_first_edge + READ_TO_COUNT, class0: class0, class1: class1});
    if (log_tracking && (class0 != CLASS_CLEAN || class1 != CLASS_CLEAN))
      expected_log[CHANNEL].push_back('{kind: err ? 2 : 1, entry: 0, addr: read.addr});
    if (log_model_on && (class0 != CLASS_CLEAN || class1 != CLASS_CLEAN))
      log_arrivals.push_back('{channel: CHANNEL, arrival: read_first_edge + READ_TO_EVENT, kind: err ? 2 : 1,
                               addr: read.addr});
  endfunction

  function automatic void check_response();
    response_expect_t due;
    if (responses_due.size() > 0 && responses_due[0].due < cycle) begin
      fail($sformatf("channel %0d: read response missed its edge %0d", CHANNEL, responses_due[0].due));
      void'(responses_due.pop_front());
    end
    if (responses_due.size() > 0 && responses_due[0].due == cycle) begin
      due = responses_due.pop_front();
      if (rsp_valid !== 1'b1) begin
        fail($sformatf("channel %0d: no read response at edge %0d", CHANNEL, cycle));
      end else begin
        if (rsp_rdata !== due.data || rsp_err !== due.err)
          fail($sformatf("channel %0d: read response %h err %b, expected %h err %b", CHANNEL,
                         rsp_rdata, rsp_err, due.data, due.err));
        if (file_responses[CHANNEL].size() > 0) begin
          response_t file = file_responses[CHANNEL].pop_front();
          if (rsp_rdata !== file.data || rsp_err !== file.err)
            fail($sformatf("channel %0d: read response differs from the model's vector", CHANNEL));
        end
        if (cycle - due.sampled > read_latency_worst)
          read_latency_worst = cycle - due.sampled;
        responses[CHANNEL]++;
      end
    end else if (rsp_valid !== 1'b0) begin
      fail($sformatf("channel %0d: unexpected read response", CHANNEL));
    end else if (hold_known && (rsp_rdata !== rdata_before || rsp_err !== err_before)) begin
      fail($sformatf("channel %0d: read data or error changed between responses (err %b, was %b)", CHANNEL,
                     rsp_err, err_before));
    end
  endfunction

  function automatic void check_write_word();
    if (writes_due.size() > 0 && writes_due[0].due < cycle) begin
      fail($sformatf("channel %0d: write word due at %0d never left", CHANNEL, writes_due[0].due));
      void'(writes_due.pop_front());
    end
    if (writes_due.size() > 0 && writes_due[0].due == cycle) begin
      word_t due = writes_due.pop_front();
      if (wr_valid !== 1'b1)
        fail($sformatf("channel %0d: no DFI write word at %0d", CHANNEL, cycle));
      else if (wr_data !== due.data || wr_side !== due.side)
        fail($sformatf("channel %0d: DFI write word %h side %h, expected %h side %h", CHANNEL,
                       wr_data, wr_side, due.data, due.side));
    end else if (wr_valid !== 1'b0) begin
      fail($sformatf("channel %0d: unexpected DFI write word", CHANNEL));
    end
  endfunction

  function automatic void check_in_reset();
    if (req_ready !== 1'b0 || rd_grant !== 1'b0 || rsp_valid !== 1'b0 || rpl_valid !== 1'b0 || wr_valid !== 1'b0)
      fail($sformatf("channel %0d: outputs active in reset (ready %b grant %b rsp %b rpl %b wr %b)", CHANNEL,
                     req_ready, rd_grant, rsp_valid, rpl_valid, wr_valid));
  endfunction

  // counters at the edges where they step, a clear first, so that a step at its edge is counted
  always @(negedge clk_dfi) begin
    count_step_t step;
    if (clear_at[CHANNEL] == cycle)
      clear_counters(CHANNEL);
    while (count_steps.size() > 0 && count_steps[0].step <= cycle) begin
      step = count_steps.pop_front();
      if (step.class0 == CLASS_CORRECTED)
        saturating_add(corrected_count[CHANNEL][0]);
      if (step.class0 == CLASS_UNCORRECTABLE)
        saturating_add(uncorrectable_count[CHANNEL][0]);
      if (step.class1 == CLASS_CORRECTED)
        saturating_add(corrected_count[CHANNEL][1]);
      if (step.class1 == CLASS_UNCORRECTABLE)
        saturating_add(uncorrectable_count[CHANNEL][1]);
    end
  end

  always @(negedge clk_dfi) begin
    if (end_check && checks_on) begin
      if (writes_due.size() > 0 || waiting.size() > 0 || granted.size() > 0 || responses_due.size() > 0)
        fail($sformatf("channel %0d: traffic left at the end (%0d words, %0d reads waiting, %0d granted, %0d responses)",
                       CHANNEL, writes_due.size(), waiting.size(), granted.size(), responses_due.size()));
      if (round_state != IDLE)
        fail($sformatf("channel %0d: replay round left open at the end", CHANNEL));
    end
    if (channel_reset_pin && cycle >= channel_reset_at) begin
      // a write taken just before the reset reached the logic may or may not reach the device
      if (ctl_edge && req_valid && ready_before && req_write)
        unknown[req_addr] = 1'b1;
      if (cycle >= channel_reset_at + RESET_SETTLE) begin
        if (!flushed)
          flush();
        flushed = 1'b1;
        if (checks_on)
          check_in_reset();
        // the error flag is cleared by the reset and then held until the next response
        if (checks_on && ctl_edge && rsp_err !== 1'b0)
          fail($sformatf("channel %0d: read error flag %b in reset", CHANNEL, rsp_err));
        hold_known = 1'b0;
      end
    end else if (checks_on) begin
      flushed = 1'b0;
      flag_seen[cycle % 1024] = (wr_err === 1'b1);
      flag_seen[(cycle + 512) % 1024] = 1'b0;

      if (ctl_edge) begin
        if (req_valid && ready_before) begin
          if (cycle < channel_release_at + 2)
            fail($sformatf("channel %0d: request accepted while in reset", CHANNEL));
          if (req_write)
            accept_write();
          else
            accept_read();
        end
        if (replay_before && rpl_ready)
          accept_replay();
        if (rd_grant === 1'b1)
          grant();
        else if (rd_grant !== 1'b0)
          fail($sformatf("channel %0d: read grant unknown", CHANNEL));
        check_response();
        rdata_before = rsp_rdata;
        err_before = rsp_err;
        hold_known = (cycle >= channel_release_at + 2);

        // replay request channel
        if (rpl_valid === 1'b1) begin
          if (round_state == IDLE)
            fail($sformatf("channel %0d: replay request with no flagged write", CHANNEL));
          else if (round_state == PENDING)
            start_round();
          if (round_state == ACTIVE && round_next < round_serials.size()
              && rpl_addr !== entries[position(round_serials[round_next])].addr)
            fail($sformatf("channel %0d: replay address %h, expected %h", CHANNEL, rpl_addr,
                           entries[position(round_serials[round_next])].addr));
        end else begin
          if (replay_before && !rpl_ready)
            fail($sformatf("channel %0d: replay request withdrawn before it was accepted", CHANNEL));
          if (round_state != IDLE && cycle > round_wait_since + (round_state == PENDING ? REPLAY_START_MAX : REPLAY_GAP_MAX))
            fail($sformatf("channel %0d: replay request overdue", CHANNEL));
        end
      end

      check_write_word();

      // read data at the pins, ignored until the reset has left the synchroniser
      if (cycle < channel_release_at + 2) begin
        read_second = 1'b0;
      end else if (rd_valid === 1'b1 && !read_second) begin
        read_first_edge = cycle;
        read_first_word = rd_data;
        read_first_check = rd_check;
        read_clean = return_clean;
        read_clean_valid = return_valid;
        read_second = 1'b1;
      end else if (read_second) begin
        if (rd_valid !== 1'b1)
          fail($sformatf("channel %0d: read burst with one word", CHANNEL));
        read_returned();
        read_second = 1'b0;
      end

      decide();

      // liveness of the head read
      if (waiting.size() > 0) begin
        int earliest;
        earliest = grant_earliest(waiting[0]);
        if (earliest >= 0 && earliest < last_grant + 2)
          earliest = last_grant + 2;
        if (earliest >= 0 && cycle > earliest + GRANT_SLACK)
          fail($sformatf("channel %0d: read of %h not granted by %0d", CHANNEL, waiting[0].addr, earliest + GRANT_SLACK));
      end

      while (entries.size() > 0 && entries[0].passed && entries[0].pass_time + 4 < cycle)
        void'(entries.pop_front());
    end
    if (!checks_on)
      hold_known = 1'b0;
    round_open[CHANNEL] = (round_state != IDLE) || frozen;
    window_empty[CHANNEL] = (entries.size() == 0) && (writes_due.size() == 0);
    ready_before = req_ready;
    replay_before = rpl_valid;
    replay_addr_before = rpl_addr;
  end

endmodule
