package lecc_tb_pkg;

  import lecc_pkg::*;
  import lecc_ecc_pkg::*;

  // timing stated by the specification
  localparam int WRITE_LATENCY = 3;
  localparam int READ_TO_RESPONSE = 4;
  localparam int PHASE_LOAD_EDGE = 3;
  localparam int REG_ACK_EDGES = 1;
  // a counter steps at d+4 for a burst whose word 0 is sampled at d, and a clear
  // requested at clk_reg edge s takes effect at s+2
  localparam int READ_TO_COUNT = 4;
  localparam int REQUEST_TO_CLEAR = 2;
  // the partition raises a read error event at d+4 and the event register takes it one edge later
  localparam int READ_TO_EVENT = 5;
  localparam int EVENT_TO_TAKE = 5;
  localparam int TAKE_TO_FREE = 2;
  localparam int DROP_TO_LOST = 2;
  localparam int CTL_USABLE = 8;
  localparam int REG_USABLE = 4;
  localparam int DFI_RESET_MIN = 16;
  localparam int REG_RESET_MIN = 32;
  localparam int FULL_RESET_MIN = 32;

  // bench tolerances
  localparam int RESET_SETTLE = 12;
  localparam int GRANT_SLACK = 10;
  localparam int REPLAY_START_MAX = 64;
  localparam int REPLAY_GAP_MAX = 24;
  localparam int ERROR_LIMIT = 12;

  localparam int CLASS_CLEAN = 0;
  localparam int CLASS_CORRECTED = 1;
  localparam int CLASS_UNCORRECTABLE = 2;

  typedef struct {
    bit write;
    logic [ADDR_W-1:0] addr;
    logic [255:0] data;
    logic [31:0] mask;
    int gap;
  } request_t;

  typedef struct {
    logic [255:0] data_flip;
    logic [15:0] check_flip;
  } inject_t;

  typedef struct {
    logic [ADDR_W-1:0] addr;
    bit replay;
  } command_t;

  typedef struct {
    logic [255:0] data;
    bit err;
  } response_t;

  typedef struct {
    int kind;
    int entry;
    logic [ADDR_W-1:0] addr;
  } log_t;

  typedef struct {
    int channel;
    int arrival;
    int kind;
    logic [ADDR_W-1:0] addr;
  } event_t;

  // run state, written by the top
  int cycle;
  bit ctl_edge;
  bit reg_edge;
  bit phase_known;
  int phase_origin;
  bit checks_on;
  int wlat = WLAT_RESET;
  int channel_reset_at = -1;
  int channel_release_at = -1;
  bit channel_reset_pin;
  int clear_at [CHANNELS] = '{default: -1};
  bit log_tracking;
  bit end_check;
  int errors;

  // stimulus per channel
  request_t requests [CHANNELS][$];
  int workload [CHANNELS];
  int read_percent [CHANNELS];
  int mask_percent [CHANNELS];
  int replay_delay [CHANNELS];
  int replay_delay_spread [CHANNELS];
  int read_latency [CHANNELS];
  int flag_departures [CHANNELS][$];
  int flag_replays [CHANNELS][$];
  int flag_per_mille [CHANNELS];
  int spurious_per_mille [CHANNELS];
  bit spurious_both [CHANNELS];
  int return_at [CHANNELS] = '{default: -1};
  int return_times [CHANNELS][$];
  inject_t injections [CHANNELS][$];
  int inject_per_mille [CHANNELS];
  int inject_both_lanes [CHANNELS];
  // a 4-state array starts unknown (random in a run with a random initial state), so it is cleared here
  logic [15:0] check_flip_always [CHANNELS] = '{default: '0};
  bit garbage_in_reset;

  // traffic between controller and phy models
  command_t write_commands [CHANNELS][$];
  logic [ADDR_W-1:0] read_commands [CHANNELS][$];

  // counts and expectations
  int departures [CHANNELS];
  int replay_departures [CHANNELS];
  int accepted [CHANNELS];
  int next_serial [CHANNELS];
  int replay_log [CHANNELS][$];
  response_t file_responses [CHANNELS][$];
  log_t expected_log [CHANNELS][$];
  bit log_model_on;
  event_t log_arrivals [$];
  int corrected_count [CHANNELS][2];
  int uncorrectable_count [CHANNELS][2];
  int read_latency_worst;
  int responses [CHANNELS];
  int rounds [CHANNELS];
  bit round_open [CHANNELS];
  bit window_empty [CHANNELS];
  int stale_accepts [CHANNELS][2];

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic bit is_ctl_edge(int edge_cycle);
    return ((edge_cycle - phase_origin) % 2) == 0;
  endfunction

  function automatic bit is_reg_edge(int edge_cycle);
    return ((edge_cycle - phase_origin) % 4) == 0;
  endfunction

  function automatic int next_ctl_edge(int edge_cycle);
    int result = edge_cycle;
    while (!is_ctl_edge(result))
      result++;
    return result;
  endfunction

  // lanes and beats
  function automatic logic [127:0] lane_vector(logic [255:0] data, int lane);
    logic [127:0] vector;
    for (int beat = 0; beat < 16; beat++)
      vector[8*beat +: 8] = data[16*beat + 8*lane +: 8];
    return vector;
  endfunction

  function automatic logic [15:0] lane_mask(logic [31:0] mask, int lane);
    logic [15:0] bits;
    for (int beat = 0; beat < 16; beat++)
      bits[beat] = mask[2*beat + lane];
    return bits;
  endfunction

  function automatic logic [7:0] ecc_check(logic [127:0] vector);
    logic [7:0] check = '0;
    for (int j = 0; j < 128; j++)
      if (vector[j])
        check ^= ECC_COLUMNS[8*j +: 8];
    return check;
  endfunction

  function automatic logic [7:0] lane_crc(logic [127:0] vector, logic [15:0] mask);
    logic [7:0] crc = '0;
    logic feedback;
    for (int k = 0; k < 144; k++) begin
      feedback = crc[7] ^ (k < 128 ? vector[k] : mask[k - 128]);
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc ^= 8'h07;
    end
    return crc;
  endfunction

  function automatic void encode(input logic [255:0] data, input logic [31:0] mask,
                                 output logic [31:0] side0, output logic [31:0] side1);
    logic [127:0] vector0 = lane_vector(data, 0);
    logic [127:0] vector1 = lane_vector(data, 1);
    side0 = {ecc_check(vector1), ecc_check(vector0), mask[15:0]};
    side1 = {lane_crc(vector1, lane_mask(mask, 1)), lane_crc(vector0, lane_mask(mask, 0)), mask[31:16]};
  endfunction

  function automatic logic [15:0] read_check(logic [255:0] data);
    return {ecc_check(lane_vector(data, 1)), ecc_check(lane_vector(data, 0))};
  endfunction

  function automatic void decode(input logic [255:0] data, input logic [15:0] check,
                                 output logic [255:0] corrected, output bit err,
                                 output int class0, output int class1);
    logic [127:0] vector;
    logic [7:0] syndrome;
    int kind [2];
    corrected = data;
    for (int lane = 0; lane < 2; lane++) begin
      vector = lane_vector(data, lane);
      syndrome = check[8*lane +: 8] ^ ecc_check(vector);
      kind[lane] = CLASS_CLEAN;
      if (syndrome != 0) begin
        kind[lane] = ($countones(syndrome) == 1) ? CLASS_CORRECTED : CLASS_UNCORRECTABLE;
        for (int j = 0; j < 128; j++)
          if (ECC_COLUMNS[8*j +: 8] == syndrome) begin
            vector[j] = ~vector[j];
            kind[lane] = CLASS_CORRECTED;
          end
      end
      for (int beat = 0; beat < 16; beat++)
        corrected[16*beat + 8*lane +: 8] = vector[8*beat +: 8];
    end
    err = (kind[0] == CLASS_UNCORRECTABLE) || (kind[1] == CLASS_UNCORRECTABLE);
    class0 = kind[0];
    class1 = kind[1];
  endfunction

  function automatic logic [255:0] merge(logic [255:0] old_data, logic [255:0] data, logic [31:0] mask);
    logic [255:0] result = old_data;
    for (int i = 0; i < 32; i++)
      if (mask[i])
        result[8*i +: 8] = data[8*i +: 8];
    return result;
  endfunction

  // contents of a location that was never written
  function automatic logic [255:0] initial_data(logic [ADDR_W-1:0] addr);
    logic [255:0] data;
    logic [31:0] word = {4'h5, addr} ^ 32'h9e3779b9;
    for (int i = 0; i < 8; i++) begin
      word = word * 32'h01000193 + 32'h7f4a7c15;
      data[32*i +: 32] = word ^ {4'h0, addr};
    end
    return data;
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  function automatic logic [255:0] single_flip(int lane);
    logic [255:0] flip = '0;
    int position = $urandom_range(127);
    flip[16*(position / 8) + 8*lane + position % 8] = 1'b1;
    return flip;
  endfunction

  function automatic void saturating_add(ref int count);
    if (count < (1 << COUNT_W) - 1)
      count++;
  endfunction

  function automatic void clear_counters(int channel);
    for (int lane = 0; lane < 2; lane++) begin
      corrected_count[channel][lane] = 0;
      uncorrectable_count[channel][lane] = 0;
    end
  endfunction

endpackage
