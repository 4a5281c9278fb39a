--- a/rtl/lecc_rd_path.sv
+++ b/rtl/lecc_rd_path.sv
@@ -122,10 +122,13 @@
   // error counters, saturating
   assign count_event = {r3_ue, r3_ce} & {4{r3_valid}};
 
+  // an increment at the clearing edge is counted
   always_ff @(posedge clk_dfi) begin
     for (int i = 0; i < 4; i++) begin
-      if (reset || cnt_clear)
+      if (reset)
         count[i] <= '0;
+      else if (cnt_clear)
+        count[i] <= COUNT_W'(count_event[i]);
       else if (count_event[i] && count[i] != '1)
         count[i] <= count[i] + 1'b1;
     end
--- a/model/lecc_model.py
+++ b/model/lecc_model.py
@@ -152,9 +152,10 @@
             elif kind == UNCORRECTABLE:
                 self.uncorrectable[lane] = min(self.uncorrectable[lane] + 1, COUNT_MAX)
 
-    def clear(self):
+    def clear(self, classes_at_clear=()):
         self.corrected = [0, 0]
         self.uncorrectable = [0, 0]
+        self.update(classes_at_clear)
 
     def register_ce(self):
         return self.corrected[0] | (self.corrected[1] << 16)
@@ -395,7 +396,7 @@
             return counters.register_ue() if addr & 4 else counters.register_ce()
         return 0
 
-    def write(self, addr, value, busy=0, sequencers_idle=True):
+    def write(self, addr, value, busy=0, sequencers_idle=True, classes_at_clear=()):
         if addr == 0x0004:
             if busy == 0 and sequencers_idle and WLAT_MIN <= (value & 0xFF) <= 2 * WINDOW_DEPTH:
                 self.wlat = value & 0xFF
@@ -410,4 +411,4 @@
             if self.log:
                 self.log.pop(0)
         elif 0x0100 <= addr < 0x0100 + 8 * CHANNELS:
-            self.channel_counters[(addr - 0x0100) // 8].clear()
+            self.channel_counters[(addr - 0x0100) // 8].clear(classes_at_clear)
--- a/model/test_lecc_model.py
+++ b/model/test_lecc_model.py
@@ -213,6 +213,43 @@
     assert counters.register_ce() == 0 and counters.register_ue() == 0
 
 
+# a burst read at the clearing edge, one per counter (CE lane 0, CE lane 1, UE lane 0, UE lane 1), then
+# bursts that step two counters
+@pytest.mark.parametrize("classes, ce, ue", [
+    ([m.CORRECTED, m.CLEAN], 1, 0),
+    ([m.CLEAN, m.CORRECTED], 1 << 16, 0),
+    ([m.UNCORRECTABLE, m.CLEAN], 0, 1),
+    ([m.CLEAN, m.UNCORRECTABLE], 0, 1 << 16),
+    ([m.CORRECTED, m.CORRECTED], 1 | (1 << 16), 0),
+    ([m.CORRECTED, m.UNCORRECTABLE], 1, 1 << 16),
+    ([m.UNCORRECTABLE, m.CORRECTED], 1 << 16, 1),
+    ([m.UNCORRECTABLE, m.UNCORRECTABLE], 0, 1 | (1 << 16)),
+])
+def test_clear_counts_an_increment_at_its_edge(classes, ce, ue):
+    registers = m.Registers()
+    counters = registers.channel_counters[5]
+    for kinds in ([m.CORRECTED, m.CORRECTED], [m.UNCORRECTABLE, m.UNCORRECTABLE]):
+        counters.update(kinds)
+    registers.write(0x0100 + 8 * 5 + 4, 0, classes_at_clear=classes)
+    assert registers.read(0x0100 + 8 * 5) == ce
+    assert registers.read(0x0104 + 8 * 5) == ue
+    counters.update(classes)
+    assert registers.read(0x0100 + 8 * 5) == 2 * ce
+    assert registers.read(0x0104 + 8 * 5) == 2 * ue
+
+
+# saturated counters, two of them stepped at the clearing edge
+def test_clear_of_saturated_counters():
+    registers = m.Registers()
+    counters = registers.channel_counters[2]
+    for _ in range(m.COUNT_MAX + 5):
+        counters.update([m.CORRECTED, m.CORRECTED])
+        counters.update([m.UNCORRECTABLE, m.UNCORRECTABLE])
+    registers.write(0x0100 + 8 * 2, 0, classes_at_clear=[m.CORRECTED, m.UNCORRECTABLE])
+    assert registers.read(0x0100 + 8 * 2) == 1
+    assert registers.read(0x0104 + 8 * 2) == 1 << 16
+
+
 def test_wlat_write_rules():
     registers = m.Registers()
     middle = 3 * m.WLAT_RESET // 4
--- a/tb/lecc_chan_tb.sv
+++ b/tb/lecc_chan_tb.sv
@@ -4,6 +4,8 @@
 
   localparam logic [ADDR_W-1:0] BASE = ADDR_W'(28'h0c3_0000);
   localparam int STAGED = 6;
+  // counter pairs that one burst can step: CE on both lanes, CE lane 0 with UE lane 1, and so on
+  localparam logic [3:0] PAIRS [4] = '{4'b0011, 4'b1001, 4'b0110, 4'b1100};
 
   logic clk_dfi = 1'b0;
   logic clk_ctl = 1'b0;
@@ -23,7 +25,11 @@
   logic                    dfi_wr_valid;
   logic [WORD_BITS-1:0]    dfi_wr_data;
   logic [SIDE_BITS-1:0]    dfi_wr_side;
+  logic                    dfi_rd_valid = 1'b0;
+  logic [WORD_BITS-1:0]    dfi_rd_data = '0;
+  logic [15:0]             dfi_rd_check = '0;
   logic                    dfi_wr_err = 1'b0;
+  logic                    cnt_clear = 1'b0;
   logic [4*COUNT_W-1:0]    cnt_value;
   logic                    busy;
   logic                    rb_wr_en;
@@ -49,6 +55,7 @@
   string test = "window_full";
   int errors = 0;
   int accepted = 0;
+  int grants = 0;
   int flags = 0;
   logic [ENTRY_W-1:0] flagged_entry;
 
@@ -74,12 +81,12 @@
     .dfi_wr_valid,
     .dfi_wr_data,
     .dfi_wr_side,
-    .dfi_rd_valid     (1'b0),
-    .dfi_rd_data      ('0),
-    .dfi_rd_check     ('0),
+    .dfi_rd_valid,
+    .dfi_rd_data,
+    .dfi_rd_check,
     .dfi_wr_err,
     .wlat             (WLAT_W'(2 * WINDOW_DEPTH)),
-    .cnt_clear        (1'b0),
+    .cnt_clear,
     .cnt_value,
     .busy,
     .rb_wr_en,
@@ -147,6 +154,8 @@
   always @(posedge clk_ctl) begin
     if (rst_ctl_n && ctl_req_valid && ctl_req_ready)
       accepted++;
+    if (rst_ctl_n && ctl_rd_grant)
+      grants++;
   end
 
   always @(posedge clk_dfi) begin
@@ -212,6 +221,157 @@
     seq_hold = 1'b0;
   endtask
 
+  // errors that step the given counters, in the order of cnt_value: CE lane 0, CE lane 1, UE lane 0, UE lane 1
+  function automatic void counter_errors(logic [3:0] counters, output logic [WORD_BITS-1:0] data,
+                                         output logic [15:0] check);
+    data = '0;
+    check = '0;
+    if (counters[0])
+      data[0] = 1'b1;
+    if (counters[1])
+      data[8] = 1'b1;
+    if (counters[2])
+      check[7:0] = 8'h03;
+    if (counters[3])
+      check[15:8] = 8'h03;
+  endfunction
+
+  // read errors at a counter clear's edge and on the edges around it
+  // Bursts come at most every second edge, so each set of counters takes two clears: errors one edge
+  // before and one after the clearing edge C, then at C-2, C and C+2.
+  task automatic count_around_clear(logic [3:0] counters, bit on_edge);
+    localparam int CLEAR_EDGE = 12;
+    int offsets [$];
+    int target;
+    int waited = 0;
+    logic [WORD_BITS-1:0] error_data;
+    logic [15:0] error_check;
+    logic [COUNT_W-1:0] expected [4];
+    logic [4*COUNT_W-1:0] start;
+    if (on_edge)
+      offsets = '{-2, 0, 2};
+    else
+      offsets = '{-1, 1};
+    counter_errors(counters, error_data, error_check);
+
+    // a granted read for each burst
+    target = grants + offsets.size();
+    ctl_req_write = 1'b0;
+    repeat (offsets.size()) begin
+      int taken = accepted;
+      before_ctl_edge();
+      ctl_req_valid = 1'b1;
+      ctl_req_addr = BASE + ADDR_W'(accepted);
+      while (accepted == taken)
+        before_ctl_edge();
+      ctl_req_valid = 1'b0;
+    end
+    ctl_req_write = 1'b1;
+    while (grants < target && waited < 100) begin
+      @(negedge clk_dfi);
+      waited++;
+    end
+    if (grants < target)
+      fail($sformatf("%0d of %0d reads granted", grants - target + offsets.size(), offsets.size()));
+
+    // edges counted from the next one, word 0 of each burst at C + offset - 4
+    start = cnt_value;
+    for (int i = 0; i < 4; i++)
+      expected[i] = start[COUNT_W*i +: COUNT_W];
+    for (int edge_index = 1; edge_index <= CLEAR_EDGE + 8; edge_index++) begin
+      int word = -1;
+      foreach (offsets[i]) begin
+        if (edge_index == CLEAR_EDGE + offsets[i] - 4)
+          word = 0;
+        if (edge_index == CLEAR_EDGE + offsets[i] - 3)
+          word = 1;
+      end
+      cnt_clear = (edge_index == CLEAR_EDGE);
+      dfi_rd_valid = (word >= 0);
+      dfi_rd_data = (word == 0) ? error_data : '0;
+      dfi_rd_check = (word == 0) ? error_check : '0;
+      @(negedge clk_dfi);
+
+      if (edge_index == CLEAR_EDGE)
+        expected = '{default: '0};
+      foreach (offsets[i])
+        if (edge_index == CLEAR_EDGE + offsets[i])
+          for (int k = 0; k < 4; k++)
+            if (counters[k] && expected[k] != '1)
+              expected[k]++;
+      if (cnt_value !== {expected[3], expected[2], expected[1], expected[0]}) begin
+        fail($sformatf("counters %b from %h, errors at C%s: cnt_value %h after edge C%s%0d, expected %h", counters,
+                       start, on_edge ? "-2, C, C+2" : "-1, C+1", cnt_value, edge_index < CLEAR_EDGE ? "-" : "+",
+                       edge_index < CLEAR_EDGE ? CLEAR_EDGE - edge_index : edge_index - CLEAR_EDGE,
+                       {expected[3], expected[2], expected[1], expected[0]}));
+        break;
+      end
+    end
+    cnt_clear = 1'b0;
+    dfi_rd_valid = 1'b0;
+    repeat (16)
+      @(negedge clk_dfi);
+  endtask
+
+  // full-rate reads, returned with errors alternately for two sets of counters, until every counter
+  // they step has held 0xFFFF through eight more errors
+  task automatic saturate(logic [3:0] first, logic [3:0] second);
+    int bursts = 2 * ((1 << COUNT_W) + 8);
+    int target = accepted + bursts;
+    int granted_before = grants;
+    int returned = 0;
+    logic [3:0] stepped = first | second;
+    logic [WORD_BITS-1:0] error_data [2];
+    logic [15:0] error_check [2];
+    logic [4*COUNT_W-1:0] expected;
+    counter_errors(first, error_data[0], error_check[0]);
+    counter_errors(second, error_data[1], error_check[1]);
+    for (int k = 0; k < 4; k++)
+      expected[COUNT_W*k +: COUNT_W] = stepped[k] ? '1 : cnt_value[COUNT_W*k +: COUNT_W];
+
+    ctl_req_write = 1'b0;
+    fork
+      begin
+        while (accepted < target) begin
+          before_ctl_edge();
+          ctl_req_valid = (accepted < target);
+          ctl_req_addr = BASE + ADDR_W'(accepted);
+        end
+        ctl_req_valid = 1'b0;
+      end
+      begin
+        int waited = 0;
+        while (returned < bursts && waited < 100) begin
+          if (grants > granted_before + returned) begin
+            dfi_rd_valid = 1'b1;
+            dfi_rd_data = error_data[returned % 2];
+            dfi_rd_check = error_check[returned % 2];
+            @(negedge clk_dfi);
+            dfi_rd_data = '0;
+            dfi_rd_check = '0;
+            @(negedge clk_dfi);
+            returned++;
+            waited = 0;
+          end else begin
+            dfi_rd_valid = 1'b0;
+            @(negedge clk_dfi);
+            waited++;
+          end
+        end
+        dfi_rd_valid = 1'b0;
+      end
+    join
+    ctl_req_write = 1'b1;
+    repeat (16)
+      @(negedge clk_dfi);
+
+    if (returned < bursts)
+      fail($sformatf("%0d of %0d saturating reads granted", returned, bursts));
+    if (cnt_value !== expected)
+      fail($sformatf("counters %b after %0d errors each: cnt_value %h, expected %h", stepped, bursts / 2,
+                     cnt_value, expected));
+  endtask
+
   // gates of an idle channel, seen at the ports
   // The top never raises seq_hold or seq_stage while seq_idle is high. Here both are raised with every
   // wake term low, so the registers that take them sit behind closed gates and must hold.
@@ -255,8 +415,11 @@
       fail("ready not set again in the edges before the gates closed");
   endtask
 
+  // the counter_clear run saturates every counter twice, at about 250 us each time
   initial begin
     #(40us);
+    if (test == "counter_clear")
+      #(560us);
     $display("BENCH FAIL (watchdog)");
     $finish;
   end
@@ -277,11 +440,29 @@
         fill_window();
         stage_entries();
       end
+      "counter_clear": begin
+        for (int counter = 0; counter < 4; counter++) begin
+          count_around_clear(4'(1 << counter), 1'b0);
+          count_around_clear(4'(1 << counter), 1'b1);
+        end
+
+        // two counters stepped by one burst, one on each lane
+        foreach (PAIRS[i]) begin
+          count_around_clear(PAIRS[i], 1'b0);
+          count_around_clear(PAIRS[i], 1'b1);
+        end
+
+        // all four counters saturated, then a clear with errors at its edge on two of them
+        saturate(4'b1001, 4'b0110);
+        count_around_clear(4'b1001, 1'b1);
+        saturate(4'b1001, 4'b0110);
+        count_around_clear(4'b0110, 1'b1);
+      end
       default: fail($sformatf("no run named %s", test));
     endcase
     repeat (8)
       @(negedge clk_dfi);
-    $display("%0d writes accepted, %0d flag decisions", accepted, flags);
+    $display("%0d requests accepted, %0d flag decisions", accepted, flags);
     if (errors == 0)
       $display("BENCH PASS");
     else
--- a/tb/lecc_tb.sv
+++ b/tb/lecc_tb.sv
@@ -291,6 +291,13 @@
     sampled_wdata = reg_wdata;
   end
 
+  // counter clears as the register port requests them
+  always @(negedge clk_dfi) begin
+    if (reg_edge && sampled_request && sampled_write && rst_reg_n === 1'b1 && sampled_addr >= 16'h0100
+        && sampled_addr < 16'(16'h0100 + 8 * C) && sampled_addr[1:0] == 2'b00)
+      clear_at[sampled_addr[5:3]] = cycle + REQUEST_TO_CLEAR;
+  end
+
   always @(negedge clk_dfi) begin
     if (log_model_on && phase_known) begin
       bit pop;
@@ -1106,10 +1113,8 @@
     check_counters();
 
     // counter clear, by either register of a channel
-    for (int c = 0; c < C; c += 2) begin
+    for (int c = 0; c < C; c += 2)
       registers.write(16'(16'h0100 + 8*c + 4*(c/2 % 2)), 32'h0);
-      clear_counters(c);
-    end
     check_counters();
 
     // the log: read errors with their addresses and one write flag
@@ -1150,10 +1155,123 @@
     for (int c = 0; c < C; c++)
       check_flip_always[c] = '0;
     check_counters();
-    for (int c = 0; c < C; c++) begin
+    for (int c = 0; c < C; c++)
       registers.write(16'(16'h0100 + 8*c + 4*(c % 2)), 32'h0);
-      clear_counters(c);
+    check_counters();
+  endtask
+
+  // errors that step the given counters, in the order of the register fields: CE lane 0, CE lane 1,
+  // UE lane 0, UE lane 1
+  function automatic inject_t counter_errors(logic [3:0] counters);
+    inject_t injection = '{data_flip: '0, check_flip: '0};
+    if (counters[0])
+      injection.data_flip |= single_flip(0);
+    if (counters[1])
+      injection.data_flip |= single_flip(1);
+    if (counters[2])
+      injection.check_flip[7:0] = 8'h03;
+    if (counters[3])
+      injection.check_flip[15:8] = 8'h03;
+    return injection;
+  endfunction
+
+  // error bursts on one channel at the given edges around a counter clear, and the counters read after it
+  task automatic clear_among_errors(int c, logic [3:0] counters, int offsets [$], int tag);
+    int sample;
+    int clear_edge;
+    int steps = 0;
+    string edges = "";
+    logic [63:0] expected = '0;
+    logic [31:0] corrected;
+    logic [31:0] uncorrectable;
+    do
+      @(negedge clk_dfi);
+    while (!reg_edge);
+    sample = cycle + 48;
+    clear_edge = sample + REQUEST_TO_CLEAR;
+    foreach (offsets[i]) begin
+      requests[c].push_back(read_request(ADDR_W'({4'(c), 8'hcc, 8'(tag), 8'(i)})));
+      injections[c].push_back(counter_errors(counters));
+      return_times[c].push_back(clear_edge + offsets[i] - READ_TO_COUNT);
+      if (offsets[i] >= 0)
+        steps++;
+      edges = {edges, (i > 0) ? ", C" : "C"};
+      if (offsets[i] != 0)
+        edges = {edges, (offsets[i] > 0) ? "+" : "", $sformatf("%0d", offsets[i])};
+    end
+    for (int k = 0; k < 4; k++)
+      if (counters[k])
+        expected[16*k +: 16] = 16'(steps);
+    wait_cycles(sample - 8 - cycle);
+    registers.write(16'(16'h0100 + 8*c + 4*(tag % 2)), 32'h0);
+    wait_cycles(16);
+
+    registers.read(16'(16'h0100 + 8*c), corrected);
+    registers.read(16'(16'h0104 + 8*c), uncorrectable);
+    if ({uncorrectable, corrected} !== expected)
+      fail($sformatf("channel %0d: counters %h after a clear at %0d with errors on counters %b at %s, expected %h",
+                     c, {uncorrectable, corrected}, clear_edge, counters, edges, expected));
+  endtask
+
+  // read errors at a counter clear's edge and on the edges around it
+  // Bursts come at most every second edge, so each set of counters takes two clears: errors one edge
+  // before and one after the clearing edge C, then at C-2, C and C+2.
+  task automatic run_counter_clear();
+    localparam logic [3:0] PAIRS [4] = '{4'b0011, 4'b1001, 4'b0110, 4'b1100};
+    // Channels 0 to 3 saturate two counters each, by check-bit flips on every read (one bit is a
+    // correctable error, two an uncorrectable one), and one of the two steps again at the clearing edge.
+    localparam logic [3:0] SATURATED [4] = '{4'b1001, 4'b0110, 4'b0011, 4'b1100};
+    localparam logic [15:0] SATURATING_FLIP [4] = '{16'h0301, 16'h0103, 16'h0101, 16'h0303};
+    localparam logic [3:0] STEPPED_AT_CLEAR [4] = '{4'b0001, 4'b0100, 4'b0010, 4'b1000};
+    int start [4];
+    bit saturating;
+    logic [31:0] corrected;
+    logic [31:0] uncorrectable;
+    logic [63:0] counts;
+
+    // one counter
+    for (int c = 0; c < C; c++) begin
+      clear_among_errors(c, 4'(1 << (c % 4)), '{-1, 1}, 0);
+      clear_among_errors(c, 4'(1 << (c % 4)), '{-2, 0, 2}, 1);
+    end
+
+    // two counters stepped by one burst, one on each lane
+    for (int c = 0; c < C; c++) begin
+      clear_among_errors(c, PAIRS[c % 4], '{-1, 1}, 2);
+      clear_among_errors(c, PAIRS[c % 4], '{-2, 0, 2}, 3);
     end
+
+    // saturated counters
+    for (int c = 0; c < 4; c++) begin
+      start[c] = accepted[c];
+      workload[c] = 1;
+      read_percent[c] = 100;
+      check_flip_always[c] = SATURATING_FLIP[c];
+    end
+    do begin
+      wait_cycles(256);
+      saturating = 1'b0;
+      for (int c = 0; c < 4; c++)
+        if (accepted[c] < start[c] + (1 << COUNT_W) + 8)
+          saturating = 1'b1;
+    end while (saturating);
+    drain();
+    for (int c = 0; c < 4; c++)
+      check_flip_always[c] = '0;
+    check_counters();
+    for (int c = 0; c < 4; c++) begin
+      registers.read(16'(16'h0100 + 8*c), corrected);
+      registers.read(16'(16'h0104 + 8*c), uncorrectable);
+      counts = {uncorrectable, corrected};
+      for (int k = 0; k < 4; k++)
+        if (SATURATED[c][k] && counts[16*k +: 16] !== 16'hffff)
+          fail($sformatf("channel %0d: counters %h after %0d reads with errors on counters %b, expected ffff in each",
+                         c, counts, accepted[c] - start[c], SATURATED[c]));
+    end
+
+    // the clear, with an error at its edge on one saturated counter
+    for (int c = 0; c < 4; c++)
+      clear_among_errors(c, STEPPED_AT_CLEAR[c], '{-2, 0}, 4 + c);
     check_counters();
   endtask
 
@@ -1529,6 +1647,7 @@
       "ecc": run_ecc();
       "saturate": run_saturate();
       "registers": run_registers();
+      "counter_clear": run_counter_clear();
       default: fail($sformatf("no run named %s", test));
     endcase
     drain();
--- a/tb/lecc_tb_pkg.sv
+++ b/tb/lecc_tb_pkg.sv
@@ -8,6 +8,10 @@
   localparam int READ_TO_RESPONSE = 4;
   localparam int PHASE_LOAD_EDGE = 3;
   localparam int REG_ACK_EDGES = 1;
+  // a counter steps at d+4 for a burst whose word 0 is sampled at d, and a clear
+  // requested at clk_reg edge s takes effect at s+2
+  localparam int READ_TO_COUNT = 4;
+  localparam int REQUEST_TO_CLEAR = 2;
   // the partition raises a read error event at d+4 and the event register takes it one edge later
   localparam int READ_TO_EVENT = 5;
   localparam int EVENT_TO_TAKE = 5;
@@ -77,6 +81,7 @@
   int channel_reset_at = -1;
   int channel_release_at = -1;
   bit channel_reset_pin;
+  int clear_at [CHANNELS] = '{default: -1};
   bit log_tracking;
   bit end_check;
   int errors;
--- a/tb/lecc_tb_score.sv
+++ b/tb/lecc_tb_score.sv
@@ -62,6 +62,12 @@
     bit err;
   } response_expect_t;
 
+  typedef struct {
+    int step;
+    int class0;
+    int class1;
+  } count_step_t;
+
   localparam int IDLE = 0;
   localparam int PENDING = 1;
   localparam int ACTIVE = 2;
@@ -71,6 +77,7 @@
   read_t waiting [$];
   read_t granted [$];
   response_expect_t responses_due [$];
+  count_step_t count_steps [$];
   logic [255:0] written [logic [ADDR_W-1:0]];
   bit unknown [logic [ADDR_W-1:0]];
   bit flag_seen [1024];
@@ -133,6 +140,7 @@
     waiting.delete();
     granted.delete();
     responses_due.delete();
+    count_steps.delete();
     checked = serial;
     frozen = 1'b0;
     round_state = IDLE;
@@ -310,14 +318,7 @@
                      CHANNEL, read.addr, read.granted));
     responses_due.push_back('{due: next_ctl_edge(read_first_edge + READ_TO_RESPONSE),
                              sampled: read_first_edge, data: corrected, err: err});
-    if (class0 == CLASS_CORRECTED)
-      saturating_add(corrected_count[CHANNEL][0]);
-    if (class0 == CLASS_UNCORRECTABLE)
-      saturating_add(uncorrectable_count[CHANNEL][0]);
-    if (class1 == CLASS_CORRECTED)
-      saturating_add(corrected_count[CHANNEL][1]);
-    if (class1 == CLASS_UNCORRECTABLE)
-      saturating_add(uncorrectable_count[CHANNEL][1]);
+    count_steps.push_back('{step: read_first_edge + READ_TO_COUNT, class0: class0, class1: class1});
     if (log_tracking && (class0 != CLASS_CLEAN || class1 != CLASS_CLEAN))
       expected_log[CHANNEL].push_back('{kind: err ? 2 : 1, entry: 0, addr: read.addr});
     if (log_model_on && (class0 != CLASS_CLEAN || class1 != CLASS_CLEAN))
@@ -379,6 +380,24 @@
                      req_ready, rd_grant, rsp_valid, rpl_valid, wr_valid));
   endfunction
 
+  // counters at the edges where they step, a clear first, so that a step at its edge is counted
+  always @(negedge clk_dfi) begin
+    count_step_t step;
+    if (clear_at[CHANNEL] == cycle)
+      clear_counters(CHANNEL);
+    while (count_steps.size() > 0 && count_steps[0].step <= cycle) begin
+      step = count_steps.pop_front();
+      if (step.class0 == CLASS_CORRECTED)
+        saturating_add(corrected_count[CHANNEL][0]);
+      if (step.class0 == CLASS_UNCORRECTABLE)
+        saturating_add(uncorrectable_count[CHANNEL][0]);
+      if (step.class1 == CLASS_CORRECTED)
+        saturating_add(corrected_count[CHANNEL][1]);
+      if (step.class1 == CLASS_UNCORRECTABLE)
+        saturating_add(uncorrectable_count[CHANNEL][1]);
+    end
+  end
+
   always @(negedge clk_dfi) begin
     if (end_check && checks_on) begin
       if (writes_due.size() > 0 || waiting.size() > 0 || granted.size() > 0 || responses_due.size() > 0)
