`timescale 1ps / 1fs

module alignment_tb;

  localparam int CHANNELS = 8;
  localparam int CHAINS = 36;
  localparam int PROBES = 3 + 2 * CHANNELS;
  localparam int EDGES = 40;
  localparam int SHOWN_EDGES = 16;
  localparam int RESET_CYCLES = 32;
  localparam real PERIOD = 937.5;
  localparam real SCAN_PERIOD = 10000.0;
  localparam real NEVER = 1.0e30;

  typedef enum int {DFI, CTL, REG} clock_kind_t;

  logic dfi_phase = 1'b0;
  logic dfi_running = 1'b1;
  logic clk_dfi;
  logic clk_scan = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [1:0] clk_phase;

  // clk_dfi at 1066.7 MHz, rising at odd multiples of half a period
  always #(PERIOD / 2) dfi_phase = ~dfi_phase;
  assign clk_dfi = dfi_phase & dfi_running;

  lecc_top dut (
    .clk_dfi       (clk_dfi),
    .clk_scan      (clk_scan),
    .rst_dfi_n     (rst_n),
    .rst_ctl_n     (rst_n),
    .rst_reg_n     (rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .clk_phase     (clk_phase),
    .ctl_req_valid ('0),
    .ctl_req_ready (),
    .ctl_req_write ('0),
    .ctl_req_addr  ('0),
    .ctl_req_wdata ('0),
    .ctl_req_wmask ('0),
    .ctl_rd_grant  (),
    .ctl_rsp_valid (),
    .ctl_rsp_rdata (),
    .ctl_rsp_err   (),
    .ctl_rpl_valid (),
    .ctl_rpl_ready ('0),
    .ctl_rpl_addr  (),
    .dfi_wr_valid  (),
    .dfi_wr_data   (),
    .dfi_wr_side   (),
    .dfi_rd_valid  ('0),
    .dfi_rd_data   ('0),
    .dfi_rd_check  ('0),
    .dfi_wr_err    ('0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (),
    .reg_rdata     ()
  );

  // divider gate outputs and partition clock pins
  wire [PROBES-1:0] probe = {
    dut.u_chan7__cell.clk_ctl, dut.u_chan6__cell.clk_ctl, dut.u_chan5__cell.clk_ctl, dut.u_chan4__cell.clk_ctl,
    dut.u_chan3__cell.clk_ctl, dut.u_chan2__cell.clk_ctl, dut.u_chan1__cell.clk_ctl, dut.u_chan0__cell.clk_ctl,
    dut.u_chan7__cell.clk_dfi, dut.u_chan6__cell.clk_dfi, dut.u_chan5__cell.clk_dfi, dut.u_chan4__cell.clk_dfi,
    dut.u_chan3__cell.clk_dfi, dut.u_chan2__cell.clk_dfi, dut.u_chan1__cell.clk_dfi, dut.u_chan0__cell.clk_dfi,
    dut.\u_clk_div.u_gate_reg.u_icg__cell .GCLK,
    dut.\u_clk_div.u_gate_ctl.u_icg__cell .GCLK,
    dut.\u_clk_div.u_gate_dfi.u_icg__cell .GCLK
  };

  string probe_name [PROBES];
  clock_kind_t probe_kind [PROBES];
  logic [PROBES-1:0] previous = 'x;
  real last_rise [PROBES];
  logic [EDGES:1] rose [PROBES];
  logic [EDGES:1] unknown_rise [PROBES];
  int shift_rises [PROBES];
  int probe_failures [PROBES];

  logic [1:0] phase_sample [EDGES:1];
  int phase_edge;

  bit shifting = 1'b0;
  bit window_open = 1'b0;
  real edge1_time;
  real known_from = NEVER;
  int failures = 0;

  function automatic int min_cycles(clock_kind_t kind);
    return kind == DFI ? 1 : kind == CTL ? 2 : 4;
  endfunction

  function automatic bit expected_rise(clock_kind_t kind, int edge_index);
    case (kind)
      DFI: return 1'b1;
      CTL: return edge_index >= 5 && edge_index % 2 == 1;
      default: return edge_index >= 7 && (edge_index - 7) % 4 == 0;
    endcase
  endfunction

  task automatic fail(string message);
    failures++;
    $display("ALIGN FAIL %s", message);
  endtask

  // a broken divider fails at every edge, so only the first failure of each probe is shown
  task automatic probe_fail(int index, string message);
    failures++;
    if (probe_failures[index] == 0) $display("ALIGN FAIL %s", message);
    probe_failures[index]++;
  endtask

  function automatic string edge_list(logic [EDGES:1] edges, int last);
    string text = "";
    for (int edge_index = 1; edge_index <= last; edge_index++) begin
      if (edges[edge_index]) text = {text, $sformatf(" %0d", edge_index)};
    end
    if (text == "") text = " none";
    return text;
  endfunction

  // Every change must fall on a clk_dfi edge of its own direction. The grid index counts half periods from time 0.
  task automatic observe(int index, logic old_value, logic new_value);
    real now;
    int half;
    int edge_index;
    now = $realtime;

    if (shifting) begin
      if ($isunknown(new_value)) probe_fail(index, $sformatf("%s is unknown in scan shift at %0t", probe_name[index], now));
      if (old_value === 1'b0 && new_value === 1'b1) shift_rises[index]++;
      return;
    end

    half = $rtoi(now / (PERIOD / 2) + 0.5);
    if ($isunknown(new_value)) begin
      if (now >= known_from) probe_fail(index, $sformatf("%s is unknown at %0t", probe_name[index], now));
      edge_index = $rtoi((now - edge1_time) / PERIOD + 0.5) + 1;
      if (window_open && half % 2 == 1 && edge_index >= 1 && edge_index <= EDGES) unknown_rise[index][edge_index] = 1'b1;
      last_rise[index] = -1.0;
      return;
    end

    if (now - half * (PERIOD / 2) > 0.001 || half * (PERIOD / 2) - now > 0.001) begin
      probe_fail(index, $sformatf("%s changes between clk_dfi edges at %0t", probe_name[index], now));
      return;
    end
    if (new_value === 1'b1 && half % 2 == 0) begin
      probe_fail(index, $sformatf("%s rises on a falling clk_dfi edge at %0t", probe_name[index], now));
      return;
    end
    if (new_value === 1'b0 && half % 2 == 1) begin
      probe_fail(index, $sformatf("%s falls on a rising clk_dfi edge at %0t", probe_name[index], now));
      return;
    end
    if (new_value !== 1'b1) return;

    if (window_open) begin
      edge_index = $rtoi((now - edge1_time) / PERIOD + 0.5) + 1;
      if (edge_index >= 1 && edge_index <= EDGES) begin
        rose[index][edge_index] = 1'b1;
        if (old_value !== 1'b0) unknown_rise[index][edge_index] = 1'b1;
      end
    end

    // the phase load may lengthen a divided cycle but never shorten one
    if (old_value === 1'b0 && last_rise[index] >= 0.0
        && now - last_rise[index] < min_cycles(probe_kind[index]) * PERIOD - 0.001) begin
      probe_fail(index, $sformatf("%s rises %0.1f clk_dfi cycles after its last rise, at %0t", probe_name[index],
                     (now - last_rise[index]) / PERIOD, now));
    end
    last_rise[index] = old_value === 1'b0 ? now : -1.0;
  endtask

  always @(probe) begin
    for (int index = 0; index < PROBES; index++) begin
      if (probe[index] !== previous[index]) observe(index, previous[index], probe[index]);
    end
    previous = probe;
  end

  // clk_phase as the SoC samples it, a quarter period before each rising clk_dfi edge of the window
  always @(negedge clk_dfi) begin
    #(PERIOD / 4);
    if (window_open) begin
      phase_edge = $rtoi(($realtime + PERIOD / 4 - edge1_time) / PERIOD + 0.5) + 1;
      if (phase_edge >= 1 && phase_edge <= EDGES) phase_sample[phase_edge] = clk_phase;
    end
  end

  // All three resets for the minimum length, released a quarter period after a rising edge. Where the phase is
  // known, the release is placed so that the free-running phase would give clk_ctl and clk_reg at edge 2, which
  // the load must move to edges 5 and 7.
  task automatic full_reset(int reset, string label, bit against_phase);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_dfi);
    #(PERIOD / 4);
    if (against_phase) begin
      for (int wait_edges = 0; wait_edges < 8 && probe[2] !== 1'b1; wait_edges++) begin
        @(posedge clk_dfi);
        #(PERIOD / 4);
      end
      if (probe[2] !== 1'b1) fail($sformatf("reset %0d (%s): clk_reg root does not rise before the release", reset, label));
      repeat (2) @(posedge clk_dfi);
      #(PERIOD / 4);
    end
    rst_n = 1'b1;

    for (int index = 0; index < PROBES; index++) begin
      rose[index] = '0;
      unknown_rise[index] = '0;
    end
    for (int edge_index = 1; edge_index <= EDGES; edge_index++) phase_sample[edge_index] = 2'bxx;
    @(posedge clk_dfi);
    edge1_time = $realtime;
    window_open = 1'b1;
    if (known_from == NEVER) known_from = edge1_time + 2.5 * PERIOD;

    repeat (EDGES - 1) @(posedge clk_dfi);
    #(PERIOD / 4);
    window_open = 1'b0;
    check_window(reset, label);
  endtask

  // edges 1 to 3 follow the phase left before the load
  task automatic check_window(int reset, string label);
    string seen;
    string expected;
    for (int index = 0; index < PROBES; index++) begin
      int first = probe_kind[index] == DFI ? 1 : 4;
      case (probe_kind[index])
        DFI: expected = "every edge";
        CTL: expected = "5, 7, 9 ...";
        default: expected = "7, 11, 15 ...";
      endcase
      for (int edge_index = first; edge_index <= EDGES; edge_index++) begin
        if (rose[index][edge_index] !== expected_rise(probe_kind[index], edge_index)) begin
          if (rose[index][edge_index]) seen = "rises";
          else seen = "does not rise";
          fail($sformatf("reset %0d (%s): %s %s at clk_dfi edge %0d, expected rises at %s", reset, label,
                         probe_name[index], seen, edge_index, expected));
          break;
        end
      end
      $display("EDGES reset %0d (%s) %s: rises at%s, unknown at%s", reset, label, probe_name[index],
               edge_list(rose[index] & ~unknown_rise[index], SHOWN_EDGES), edge_list(unknown_rise[index], SHOWN_EDGES));
    end

    // clk_phase bit 0 before each rise of the clk_ctl root, bit 1 before each of the clk_reg root, from the
    // cycle after the load
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      logic [EDGES:1] high = '0;
      logic [EDGES:1] unknown = '0;
      bit reported = 1'b0;
      for (int edge_index = 4; edge_index <= EDGES; edge_index++) begin
        logic sample = phase_sample[edge_index][bit_index];
        logic divided = rose[1 + bit_index][edge_index] & ~unknown_rise[1 + bit_index][edge_index];
        high[edge_index] = sample === 1'b1;
        unknown[edge_index] = $isunknown(sample);
        if (sample !== divided && !reported) begin
          if (divided) seen = "rises";
          else seen = "does not rise";
          fail($sformatf("reset %0d (%s): clk_phase[%0d] is %b before clk_dfi edge %0d, where the %s %s", reset, label,
                         bit_index, sample, edge_index, probe_name[1 + bit_index], seen));
          reported = 1'b1;
        end
      end
      $display("PHASE reset %0d (%s) clk_phase[%0d]: high before%s, unknown before%s", reset, label, bit_index,
               edge_list(high, SHOWN_EDGES), edge_list(unknown, SHOWN_EDGES));
    end
  endtask

  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    int shift_cycles;
    logic [31:0] lfsr;

    $timeformat(-12, 1, " ps", 0);
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) shift_cycles = 2048;
    probe_name[0] = "clk_dfi root";
    probe_name[1] = "clk_ctl root";
    probe_name[2] = "clk_reg root";
    probe_kind[0] = DFI;
    probe_kind[1] = CTL;
    probe_kind[2] = REG;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      probe_name[3 + channel] = $sformatf("clk_dfi pin u_chan%0d", channel);
      probe_kind[3 + channel] = DFI;
      probe_name[3 + CHANNELS + channel] = $sformatf("clk_ctl pin u_chan%0d", channel);
      probe_kind[3 + CHANNELS + channel] = CTL;
    end
    for (int index = 0; index < PROBES; index++) begin
      last_rise[index] = -1.0;
      shift_rises[index] = 0;
      probe_failures[index] = 0;
    end

    // full reset from power-up, and no shift after a failure
    full_reset(1, "power-up", 1'b0);
    repeat (8) @(posedge clk_dfi);
    if (failures != 0) begin
      $display("ALIGNMENT FAIL %0d", failures);
      $finish;
    end

    // Shift for longer than the longest chain, so the phase flops end with known scan data.
    // clk_dfi stops low first, because the root mux has no glitch protection.
    @(negedge dfi_phase);
    dfi_running = 1'b0;
    #(PERIOD);
    shifting = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    lfsr = 32'h1357_9bdf;
    repeat (shift_cycles) begin
      #(SCAN_PERIOD / 2);
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2);
      clk_scan = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain % 32] ^ (chain % 2 == 1);
      end
      lfsr = lfsr_next(lfsr);
    end
    #(SCAN_PERIOD);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    #(SCAN_PERIOD);
    shifting = 1'b0;
    for (int index = 0; index < PROBES; index++) begin
      if (shift_rises[index] != shift_cycles) begin
        fail($sformatf("scan shift: %s rises %0d times for %0d clk_scan pulses", probe_name[index],
                       shift_rises[index], shift_cycles));
      end
      last_rise[index] = -1.0;
    end
    $display("SHIFT %0d clk_scan pulses", shift_cycles);

    // back to functional mode, then a full reset
    @(negedge dfi_phase);
    dfi_running = 1'b1;
    repeat (8) @(posedge clk_dfi);
    #(PERIOD / 4);
    full_reset(2, "after scan shift", 1'b1);
    repeat (8) @(posedge clk_dfi);

    if (failures == 0) $display("ALIGNMENT PASS");
    else $display("ALIGNMENT FAIL %0d", failures);
    $finish;
  end

endmodule
