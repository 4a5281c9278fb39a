const
  ENTRIES: 4;
  WINDOW_DEPTH: 3;
  ADDRS: 2;
  READS: 2;
  L: 3;
  P: 2;
  WRITE_LATENCY: 3;
  STAGE_LATENCY: 3;

  -- ages saturate one past the decision edge
  STALE: L + P + 1;

type
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  addr_t: 0..ADDRS-1;
  read_t: 0..READS-1;
  reads_t: 0..READS;
  age_t: 0..STALE;
  stage_count_t: 0..STAGE_LATENCY;
  pipe_t: 0..WRITE_LATENCY-1;
  history_t: 0..L-1;
  flag_t: 0..P-1;
  request_t: 0..2*ADDRS;

  -- data of entry e is token e; ENTRIES stands for data older than every live entry
  token_t: 0..ENTRIES;

  burst_t: enum { NONE, GOOD, BAD };
  seq_t: enum { IDLE, DRAIN, STAGE, WAIT, REQUEST, ACCEPT, FINISH };

  word_t: record
    token: token_t;
    good: boolean;
  end;

  read_rec: record
    addr: addr_t;
    expect: token_t;
    compared: boolean;
    mask: array [entry_t] of boolean;
  end;

  stage_rec: record
    entry: entry_t;
    replay: boolean;
    token: token_t;
  end;

var
  ctl_edge: boolean;

  -- tracker ring, pointers as distances from head
  head: entry_t;
  chk: count_t;
  dp: count_t;
  tail: count_t;
  frozen: boolean;
  address: array [entry_t] of addr_t;
  stored: array [entry_t] of boolean;
  age: array [entry_t] of age_t;
  reads: array [read_t] of read_rec;
  queued: reads_t;

  -- write path and flag path
  pipe: array [pipe_t] of stage_rec;
  history: array [history_t] of burst_t;
  sampled: array [flag_t] of boolean;

  -- retry buffer (entries from WINDOW_DEPTH on are overflow flops) and dram
  buffer: array [entry_t] of token_t;
  buffer_write: entry_t;
  dram: array [addr_t] of word_t;

  -- staging
  stage_entry: entry_t;
  stage_count: stage_count_t;
  staged: stage_rec;

  -- registered outputs
  ready: boolean;
  grant: boolean;
  seq_flag: entry_t;
  seq_drained: boolean;

  -- sequencer
  state: seq_t;
  hold: boolean;
  seq_round: entry_t;
  seq_stage: entry_t;
  rpl_valid: boolean;
  round_entry: entry_t;
  pending_flag: entry_t;
  current: entry_t;
  remaining: count_t;
  wait: stage_count_t;

function entry(distance: count_t): entry_t;
begin
  return (head + distance) % ENTRIES;
end;

function distance(e: entry_t): count_t;
begin
  return (e + ENTRIES - head) % ENTRIES;
end;

function live(e: entry_t): boolean;
begin
  return distance(e) < tail;
end;

function slot_of(e: entry_t): entry_t;
begin
  return e;
end;

function youngest(a: addr_t): token_t;
var t: token_t;
begin
  t := ENTRIES;
  for d: count_t do
    if d < tail then
      if address[entry(d)] = a then
        t := entry(d);
      end;
    end;
  end;
  return t;
end;

function younger(t: token_t; e: entry_t): boolean;
begin
  return t != ENTRIES & live(t) & distance(t) > distance(e) & address[t] = address[e];
end;

function read_waits(a: addr_t): boolean;
begin
  return exists i: read_t do i < queued & reads[i].addr = a end;
end;

function pipe_empty(): boolean;
begin
  return forall i: pipe_t do isundefined(pipe[i].entry) end;
end;

procedure pop_read();
begin
  for i: read_t do
    if i + 1 < queued then
      reads[i] := reads[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine reads[queued];
end;

procedure retire_head();
var e: entry_t;
begin
  e := head;
  if youngest(address[e]) = e & !(dram[address[e]].token = e & dram[address[e]].good) then
    error "youngest write to an address retires without its data in dram";
  end;

  for a: addr_t do
    if dram[a].token = e then
      dram[a].token := ENTRIES;
    end;
  end;
  for i: read_t do
    if i < queued then
      if reads[i].compared then
        reads[i].mask[e] := false;
      end;
      if reads[i].expect = e then
        reads[i].expect := ENTRIES;
      end;
    end;
  end;
  for i: pipe_t do
    if !isundefined(pipe[i].token) then
      if pipe[i].token = e then
        pipe[i].token := ENTRIES;
      end;
    end;
  end;
  if !isundefined(staged.token) then
    if staged.token = e then
      staged.token := ENTRIES;
    end;
  end;
  if buffer[slot_of(e)] = e then
    undefine buffer[slot_of(e)];
  end;
  undefine address[e];
  undefine stored[e];
  undefine age[e];

  head := (head + 1) % ENTRIES;
  chk := chk - 1;
  dp := dp - 1;
  tail := tail - 1;
end;

startstate "reset"
begin
  ctl_edge := true;
  head := 0;
  chk := 0;
  dp := 0;
  tail := 0;
  frozen := false;
  queued := 0;
  for i: history_t do
    history[i] := NONE;
  end;
  for i: flag_t do
    sampled[i] := false;
  end;
  for a: addr_t do
    dram[a].token := ENTRIES;
    dram[a].good := true;
  end;
  stage_count := 0;
  ready := false;
  grant := false;
  seq_drained := false;
  state := IDLE;
  hold := false;
  rpl_valid := false;
end;

-- request: 0 none, 1..ADDRS write, ADDRS+1..2*ADDRS read
ruleset request: request_t; rpl_ready: boolean; bad: boolean do
  rule "clk_dfi edge"
    (ctl_edge | (request = 0 & !rpl_ready))
    & (request = 0 | (ready & (request > ADDRS | !read_waits(request - 1))))
    & (!rpl_ready | rpl_valid)
    & (!bad | !isundefined(pipe[WRITE_LATENCY-1].entry))
  ==>
  var
    old_chk: count_t;
    old_hold: boolean;
    old_flag: entry_t;
    old_drained: boolean;
    old_round: entry_t;
    old_stage: entry_t;
    err: boolean;
    decided: boolean;
    grant_now: boolean;
    accepted: boolean;
    e: entry_t;
    depart: stage_rec;
    a: addr_t;
  begin
    old_chk := chk;
    old_hold := hold;
    old_drained := seq_drained;
    if !isundefined(seq_flag) then old_flag := seq_flag; end;
    if !isundefined(seq_round) then old_round := seq_round; end;
    if !isundefined(seq_stage) then old_stage := seq_stage; end;
    undefine seq_flag;
    undefine seq_round;
    undefine seq_stage;

    -- grant from the masks registered at the last edge
    grant_now := ctl_edge & queued > 0;
    if grant_now then
      grant_now := reads[0].compared & forall x: entry_t do !reads[0].mask[x] end;
    end;

    -- retry buffer write from the last departure
    if !isundefined(buffer_write) then
      buffer[slot_of(buffer_write)] := buffer_write;
      undefine buffer_write;
    end;

    -- ages and flag sampling
    for x: entry_t do
      if live(x) & distance(x) < dp then
        if age[x] < STALE then
          age[x] := age[x] + 1;
        end;
      end;
    end;
    err := sampled[P-1];
    for i: flag_t do
      if i > 0 then
        sampled[P-i] := sampled[P-i-1];
      end;
    end;
    sampled[0] := history[L-1] = BAD;
    for i: history_t do
      if i > 0 then
        history[L-i] := history[L-i-1];
      end;
    end;
    history[0] := NONE;

    -- flag decision for chk
    decided := false;
    if !frozen & chk < dp then
      e := entry(chk);
      if age[e] = L + P then
        decided := true;
        if err then
          frozen := true;
          seq_flag := e;
        else
          chk := chk + 1;
        end;
      elsif age[e] > L + P then
        error "flag deadline of the oldest unchecked entry missed";
      end;
    end;

    -- retire
    if old_chk > 0 then
      retire_head();
    end;

    -- sequencer commands
    if !isundefined(old_round) then
      if !frozen | decided then
        error "round while checking";
      end;
      if !live(old_round) | distance(old_round) != chk then
        error "round does not start at the frozen entry";
      end;
      dp := chk;
      frozen := false;
      for x: entry_t do
        if live(x) & distance(x) >= dp then
          undefine age[x];
        end;
      end;
    end;
    if !isundefined(old_stage) then
      if stage_count != 0 | !isundefined(staged.entry) then
        error "stage while the staged burst has not left";
      end;
      stage_entry := old_stage;
      stage_count := STAGE_LATENCY;
    end;
    if stage_count > 0 & isundefined(old_stage) then
      stage_count := stage_count - 1;
      if stage_count = 0 then
        staged.entry := stage_entry;
        staged.replay := true;
        staged.token := buffer[slot_of(stage_entry)];
        undefine stage_entry;
      end;
    end;

    -- departure, word 0 at the dfi
    depart := pipe[WRITE_LATENCY-1];
    for i: pipe_t do
      if i > 0 then
        pipe[WRITE_LATENCY-i] := pipe[WRITE_LATENCY-i-1];
      end;
    end;
    undefine pipe[0];
    if !isundefined(depart.entry) then
      e := depart.entry;
      if dp = tail | e != entry(dp) then
        error "burst departs out of issue order";
      end;
      if depart.replay then
        if state = IDLE | state = DRAIN then
          error "replay departs outside a round";
        end;
      else
        if state != IDLE & state != DRAIN then
          error "new write departs during a replay round";
        end;
        stored[e] := true;
        buffer_write := e;
      end;
      dram[address[e]].token := depart.token;
      dram[address[e]].good := !bad;
      if bad then
        history[0] := BAD;
      else
        history[0] := GOOD;
      end;
      age[e] := 0;
      dp := dp + 1;
    end;

    -- controller port
    accepted := false;
    if ctl_edge & request >= 1 & request <= ADDRS then
      if tail = ENTRIES then
        error "write accepted into a full ring";
      end;
      e := entry(tail);
      address[e] := request - 1;
      stored[e] := false;
      tail := tail + 1;
      pipe[0].entry := e;
      pipe[0].replay := false;
      pipe[0].token := e;
      accepted := true;
    end;
    if ctl_edge & rpl_ready then
      if accepted then
        error "replay and write enter the write path together";
      end;
      if isundefined(staged.entry) then
        error "replay accepted before its rows arrived";
      end;
      if staged.entry != current then
        error "replay accepted for a burst other than the staged one";
      end;
      pipe[0] := staged;
      undefine staged;
    end;

    -- read compare, one edge after acceptance
    for i: read_t do
      if i < queued then
        if !reads[i].compared then
          reads[i].compared := true;
          for x: entry_t do
            reads[i].mask[x] := live(x) & address[x] = reads[i].addr;
          end;
        end;
      end;
    end;

    -- grant
    grant := grant_now;
    if grant_now then
      a := reads[0].addr;
      if dram[a].token != reads[0].expect then
        error "read returns data other than the youngest older write";
      end;
      if !dram[a].good then
        error "read returns flagged data";
      end;
      pop_read();
    end;

    if ctl_edge & request > ADDRS then
      if queued = READS then
        error "read accepted into a full queue";
      end;
      a := request - ADDRS - 1;
      reads[queued].addr := a;
      reads[queued].expect := youngest(a);
      reads[queued].compared := false;
      queued := queued + 1;
    end;

    -- ready for the next clk_ctl cycle
    if ctl_edge then
      ready := !old_hold & tail < ENTRIES & queued < READS;
    end;
    seq_drained := old_hold & !ready & pipe_empty() & dp = tail & isundefined(buffer_write);

    -- sequencer
    if state = IDLE then
      if !isundefined(old_flag) then
        hold := true;
        round_entry := old_flag;
        state := DRAIN;
      end;
    elsif !isundefined(old_flag) then
      if state != DRAIN & isundefined(pending_flag) then
        pending_flag := old_flag;
      else
        error "flag the sequencer does not expect";
      end;
    end;

    if state = DRAIN then
      if old_drained then
        seq_round := round_entry;
        current := round_entry;
        remaining := tail - distance(round_entry);
        state := STAGE;
      end;
    elsif state = STAGE then
      seq_stage := current;
      wait := STAGE_LATENCY;
      state := WAIT;
    elsif state = WAIT then
      wait := wait - 1;
      if wait = 0 then
        undefine wait;
        state := REQUEST;
      end;
    elsif state = REQUEST then
      if ctl_edge then
        rpl_valid := true;
        state := ACCEPT;
      end;
    elsif state = ACCEPT then
      if ctl_edge & rpl_ready then
        rpl_valid := false;
        current := (current + 1) % ENTRIES;
        remaining := remaining - 1;
        if remaining = 0 then
          state := FINISH;
        else
          state := STAGE;
        end;
      end;
    elsif state = FINISH then
      if old_drained then
        if !isundefined(pending_flag) then
          round_entry := pending_flag;
          undefine pending_flag;
          seq_round := round_entry;
          current := round_entry;
          remaining := tail - distance(round_entry);
          state := STAGE;
        else
          hold := false;
          state := IDLE;
          undefine round_entry;
          undefine current;
          undefine remaining;
        end;
      end;
    end;

    ctl_edge := !ctl_edge;
  end;
endruleset;

-- properties

invariant "ownership"
  forall e: entry_t do
    (live(e) & stored[e] & (isundefined(buffer_write) | buffer_write != e)) -> buffer[slot_of(e)] = e
  end;

invariant "order"
  forall e: entry_t do
    (live(e) & distance(e) < dp) -> (dram[address[e]].token = e | younger(dram[address[e]].token, e))
  end;

invariant "pointers"
  chk <= dp & dp <= tail;

invariant "hold during round"
  (state != IDLE) -> hold;

liveness "quiescent"
  tail = 0 & queued = 0 & state = IDLE;

-- collisions the run must reach
cover "ring full" tail = ENTRIES;
cover "flag during a round" !isundefined(pending_flag);
cover "read held during a round" queued = READS & state = ACCEPT;
cover "older entry retired while later ones await replay" state = ACCEPT & chk > 0 & dp < tail;
cover "read granted during a round" grant & state != IDLE;
cover "overflow entry awaits replay" state = ACCEPT & current = ENTRIES - 1;
