module lecc_tracker
  import lecc_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            ctl_last,
  input  logic                            w0_valid,
  input  logic                            w0_write,
  input  logic [ADDR_W-1:0]               w0_addr,
  input  logic                            departure,
  input  logic                            flag_sample,
  input  logic [WLAT_W-1:0]               wlat,
  input  logic                            seq_round,
  input  logic [ENTRY_W-1:0]              seq_entry,
  output logic [ENTRIES-1:0]              read_hold,
  output logic [ENTRIES-1:0]              retire_hot,
  output logic [ENTRY_W-1:0]              used,
  output logic [ENTRY_W-1:0]              tail,
  output logic                            empty,
  output logic                            seq_flag,
  output logic [ENTRY_W-1:0]              seq_flag_entry,
  output logic [EXTRA_ENTRIES*ADDR_W-1:0] overflow_addr
);

  localparam int LINE = 2 * WINDOW_DEPTH + FLAG_P - 1;

  logic [ENTRIES-1:0] entry_valid;
  // packed, as the read queue's wait masks are: synthesis of the unpacked array, written in a loop,
  // gave a netlist in which a granted read passed a write in the window
  logic [ENTRIES-1:0][ADDR_W-1:0] entry_addr;
  logic [ENTRY_W-1:0] head;
  logic [ENTRY_W-1:0] chk;
  logic               frozen;
  logic [LINE-1:0]    departed;
  logic               deadline_tap;
  logic               deadline;
  logic [FLAG_P-2:0]  flag_delay;
  logic               flag_late;
  logic               allocate;
  logic               retire;
  logic               decide;

  function automatic logic [ENTRY_W-1:0] next_entry(input logic [ENTRY_W-1:0] entry);
    if (entry == ENTRY_W'(ENTRIES - 1))
      return '0;
    else
      return entry + 1'b1;
  endfunction

  assign allocate = w0_valid & w0_write & ~ctl_last;
  assign retire = head != chk;
  assign empty = used == '0;

  // read compare against every live entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign retire_hot[i] = retire & (head == ENTRY_W'(i));
    assign read_hold[i] = entry_valid[i] & (entry_addr[i] == w0_addr) & ~retire_hot[i];
  end

  for (genvar k = 0; k < EXTRA_ENTRIES; k++) begin : g_overflow
    assign overflow_addr[k*ADDR_W +: ADDR_W] = entry_addr[WINDOW_DEPTH + k];
  end

  // allocate and retire
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (reset)
        entry_valid[i] <= 1'b0;
      else if (allocate && tail == ENTRY_W'(i))
        entry_valid[i] <= 1'b1;
      else if (retire_hot[i])
        entry_valid[i] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate && tail == ENTRY_W'(i))
        entry_addr[i] <= w0_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      used <= '0;
    end else begin
      if (retire)
        head <= next_entry(head);
      if (allocate)
        tail <= next_entry(tail);
      if (allocate && !retire)
        used <= used + 1'b1;
      else if (retire && !allocate)
        used <= used - 1'b1;
    end
  end

  // departures delayed by L
  // Bit k holds a burst whose first word left k edges ago. A new round clears
  // the line, because every burst still in it is replayed and gets a new time.
  // An empty ring clears it too, so that a checked burst still travelling past
  // the tap is not counted again after L is raised.
  // The tap is read FLAG_P - 2 edges late to line up with the delayed flag.
  always_ff @(posedge clk) begin
    if (reset || seq_round || empty)
      departed <= '0;
    else
      departed <= {departed[LINE-2:0], departure};
  end

  always_comb begin
    deadline_tap = 1'b0;
    for (int k = WLAT_MIN; k <= 2 * WINDOW_DEPTH; k++) begin
      if (wlat == WLAT_W'(k))
        deadline_tap = departed[k + FLAG_P - 2];
    end
  end

  // flag decision, FLAG_P edges after the flag is sampled
  always_ff @(posedge clk) begin
    if (reset || seq_round) begin
      deadline <= 1'b0;
      flag_delay <= '0;
    end else begin
      deadline <= deadline_tap;
      flag_delay <= (FLAG_P - 1)'({flag_delay, flag_sample});
    end
  end

  assign flag_late = flag_delay[FLAG_P-2];

  assign decide = deadline & ~frozen;

  always_ff @(posedge clk) begin
    if (reset) begin
      chk <= '0;
      frozen <= 1'b0;
      seq_flag <= 1'b0;
      seq_flag_entry <= '0;
    end else if (seq_round) begin
      chk <= seq_entry;
      frozen <= 1'b0;
      seq_flag <= 1'b0;
    end else begin
      seq_flag <= decide & flag_late;
      if (decide && flag_late) begin
        frozen <= 1'b1;
        seq_flag_entry <= chk;
      end
      if (decide && !flag_late)
        chk <= next_entry(chk);
    end
  end

endmodule
