module lecc_tb_phy
  import lecc_pkg::*;
  import lecc_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk_dfi,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic [31:0]  wr_side,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic [15:0]  rd_check,
  output logic         wr_err,
  output logic         return_valid,
  output logic [255:0] return_clean
);

  typedef struct {
    int due;
    logic [255:0] clean;
    logic [255:0] data_flip;
    logic [15:0] check_flip;
  } burst_t;

  logic [255:0] memory [logic [ADDR_W-1:0]];
  bit flag_at [1024];
  burst_t returns [$];
  burst_t current;
  int next_free;
  int beat;
  bit second_word;
  logic [127:0] first_word;
  logic [15:0] first_mask;
  command_t command;
  bit corrupt;

  initial begin
    rd_valid = 1'b0;
    rd_data = '0;
    rd_check = '0;
    wr_err = 1'b0;
    return_valid = 1'b0;
    return_clean = '0;
    beat = 0;
    next_free = 0;
  end

  function automatic logic [255:0] stored(logic [ADDR_W-1:0] addr);
    // an if, not a conditional operator: the simulator evaluates both arms of ?: and then gives
    // the element's default (random under a random initial state) for a key that is not there
    if (memory.exists(addr))
      return memory[addr];
    return initial_data(addr);
  endfunction

  function automatic bit pick_flag();
    if (command.replay) begin
      if (flag_replays[CHANNEL].size() > 0 && flag_replays[CHANNEL][0] == replay_departures[CHANNEL]) begin
        void'(flag_replays[CHANNEL].pop_front());
        return 1'b1;
      end
    end
    if (flag_departures[CHANNEL].size() > 0 && flag_departures[CHANNEL][0] == departures[CHANNEL]) begin
      void'(flag_departures[CHANNEL].pop_front());
      return 1'b1;
    end
    return $urandom_range(999) < flag_per_mille[CHANNEL];
  endfunction

  always @(negedge clk_dfi) begin
    if (channel_reset_pin && cycle >= channel_reset_at + RESET_SETTLE) begin
      returns.delete();
      second_word = 1'b0;
      beat = 0;
      foreach (flag_at[i])
        flag_at[i] = 1'b0;
    end

    // write words from the block
    if (checks_on && wr_valid === 1'b1) begin
      if (!second_word) begin
        first_word = wr_data;
        first_mask = wr_side[15:0];
        corrupt = 1'b0;
        if (write_commands[CHANNEL].size() == 0) begin
          fail($sformatf("channel %0d: write burst on the DFI with no write command", CHANNEL));
          command = '{addr: '0, replay: 1'b0};
        end else begin
          command = write_commands[CHANNEL].pop_front();
        end
        if (pick_flag()) begin
          flag_at[(cycle + wlat) % 1024] = 1'b1;
          corrupt = 1'b1;
        end else if (spurious_both[CHANNEL]) begin
          // one edge early and one late: neither edge is a departure, so both are ignored
          flag_at[(cycle - 1 + wlat) % 1024] = 1'b1;
          flag_at[(cycle + 1 + wlat) % 1024] = 1'b1;
        end else if ($urandom_range(999) < spurious_per_mille[CHANNEL]) begin
          // the word-1 edge is never a departure, so this flag must be ignored
          flag_at[(cycle + 1 + wlat) % 1024] = 1'b1;
        end
        departures[CHANNEL]++;
        if (command.replay)
          replay_departures[CHANNEL]++;
        second_word = 1'b1;
      end else begin
        logic [255:0] data;
        logic [31:0] mask;
        data = {wr_data, first_word};
        mask = {wr_side[15:0], first_mask};
        memory[command.addr] = merge(stored(command.addr), corrupt ? ~data : data, mask);
        second_word = 1'b0;
      end
    end else begin
      second_word = 1'b0;
    end

    // flag for the edge to come
    wr_err <= flag_at[(cycle + 1) % 1024];
    flag_at[(cycle + 1) % 1024] = 1'b0;

    // read commands, answered in grant order
    while (read_commands[CHANNEL].size() > 0) begin
      logic [ADDR_W-1:0] addr;
      burst_t burst;
      addr = read_commands[CHANNEL].pop_front();
      burst.due = cycle + 1 + read_latency[CHANNEL];
      if (return_times[CHANNEL].size() > 0) begin
        burst.due = return_times[CHANNEL].pop_front();
      end else if (return_at[CHANNEL] >= 0) begin
        burst.due = return_at[CHANNEL];
        return_at[CHANNEL] = -1;
      end
      if (burst.due < next_free)
        burst.due = next_free;
      next_free = burst.due + 2;
      burst.clean = stored(addr);
      burst.data_flip = '0;
      burst.check_flip = check_flip_always[CHANNEL];
      if (injections[CHANNEL].size() > 0) begin
        inject_t injection;
        injection = injections[CHANNEL].pop_front();
        burst.data_flip = injection.data_flip;
        burst.check_flip = injection.check_flip;
      end else if ($urandom_range(999) < inject_per_mille[CHANNEL]) begin
        burst.data_flip = single_flip(0);
        if (inject_both_lanes[CHANNEL] != 0)
          burst.data_flip |= single_flip(1);
      end
      returns.push_back(burst);
    end

    // read words for the edge to come
    return_valid <= 1'b0;
    if (beat == 1) begin
      rd_valid <= 1'b1;
      rd_data <= current.clean[255:128] ^ current.data_flip[255:128];
      rd_check <= 16'($urandom);
      beat = 0;
    end else if (returns.size() > 0 && returns[0].due <= cycle + 1) begin
      current = returns.pop_front();
      rd_valid <= 1'b1;
      rd_data <= current.clean[127:0] ^ current.data_flip[127:0];
      rd_check <= read_check(current.clean) ^ current.check_flip;
      return_valid <= 1'b1;
      return_clean <= current.clean;
      beat = 1;
    end else if (channel_reset_pin && garbage_in_reset) begin
      rd_valid <= 1'($urandom);
      rd_data <= {4{$urandom}};
      rd_check <= 16'($urandom);
    end else begin
      rd_valid <= 1'b0;
      rd_data <= {4{$urandom}};
      rd_check <= 16'($urandom);
    end
  end

endmodule
