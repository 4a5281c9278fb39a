const
  ENTRIES: 3;
  SLOTS: 3;
  ADDRS: 2;
  READS: 2;
  FLIGHTS: 6;

type
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  slot_t: 0..SLOTS-1;
  addr_t: 0..ADDRS-1;
  read_t: 0..READS-1;
  reads_t: 0..READS;
  flight_t: 0..FLIGHTS-1;
  flights_t: 0..FLIGHTS;

  -- data of entry e is token e; ENTRIES stands for data older than every live entry
  token_t: 0..ENTRIES;

  kind_t: enum { WRITE, READ };
  seq_t: enum { IDLE, DRAIN, STAGE, REQUEST, ACCEPT, FINISH };

  request_t: record
    kind: kind_t;
    addr: addr_t;
  end;

  word_t: record
    token: token_t;
    good: boolean;
  end;

  read_rec: record
    addr: addr_t;
    expect: token_t;
    granted: boolean;
    mask: array [entry_t] of boolean;
  end;

  flight_rec: record
    entry: entry_t;
    gen: boolean;
    bad: boolean;
  end;

var
  -- tracker ring, pointers as distances from head
  head: entry_t;
  chk: count_t;
  dp: count_t;
  tail: count_t;
  frozen: boolean;
  address: array [entry_t] of addr_t;
  stored: array [entry_t] of boolean;
  gen: array [entry_t] of boolean;
  reads: array [read_t] of read_rec;
  queued: reads_t;
  staged: entry_t;
  staged_token: token_t;

  -- retry buffer and dram
  slot: array [slot_t] of token_t;
  dram: array [addr_t] of word_t;

  -- sequencer
  state: seq_t;
  hold: boolean;
  round_entry: entry_t;
  pending_flag: entry_t;
  current: entry_t;
  remaining: count_t;

  -- messages, undefined when empty
  request: request_t;
  grant: boolean;
  flag: entry_t;
  round: entry_t;
  stage: entry_t;
  stage_addr: addr_t;
  replay: addr_t;
  go: boolean;
  flights: array [flight_t] of flight_rec;
  in_flight: flights_t;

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

function slot_of(e: entry_t): slot_t;
begin
  return e % SLOTS;
end;

-- youngest accepted write to an address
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

procedure push_flight(e: entry_t; bad: boolean);
begin
  assert in_flight < FLIGHTS "flight queue overflow";
  flights[in_flight].entry := e;
  flights[in_flight].gen := gen[e];
  flights[in_flight].bad := bad;
  in_flight := in_flight + 1;
end;

procedure pop_flight();
begin
  for i: flight_t do
    if i + 1 < in_flight then
      flights[i] := flights[i + 1];
    end;
  end;
  in_flight := in_flight - 1;
  undefine flights[in_flight];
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

function mask_empty(i: read_t): boolean;
begin
  return forall e: entry_t do !reads[i].mask[e] end;
end;

function drained(): boolean;
begin
  return isundefined(request.kind) & dp = tail & isundefined(go);
end;

startstate "reset"
begin
  head := 0;
  chk := 0;
  dp := 0;
  tail := 0;
  frozen := false;
  queued := 0;
  in_flight := 0;
  state := IDLE;
  hold := false;
  for a: addr_t do
    dram[a].token := ENTRIES;
    dram[a].good := true;
  end;
end;

-- controller

ruleset a: addr_t do
  rule "controller issues write"
    isundefined(request.kind) & !hold & tail < ENTRIES
    & !exists i: read_t do i < queued & reads[i].addr = a end
  ==>
  begin
    request.kind := WRITE;
    request.addr := a;
  end;

  rule "controller issues read"
    isundefined(request.kind) & !hold & queued < READS
  ==>
  begin
    request.kind := READ;
    request.addr := a;
  end;
endruleset;

rule "controller takes grant"
  !isundefined(grant)
==>
begin
  if queued = 0 then
    error "grant without a waiting read";
  end;
  if !reads[0].granted then
    error "grant for a read the tracker did not grant";
  end;
  if dram[reads[0].addr].token != reads[0].expect then
    error "read returns data other than the youngest older write";
  end;
  if !dram[reads[0].addr].good then
    error "read returns flagged data";
  end;
  pop_read();
  undefine grant;
end;

rule "controller accepts replay"
  !isundefined(replay)
==>
begin
  if state != ACCEPT then
    error "replay request outside a round";
  end;
  if !isundefined(go) then
    error "replay accepted while the previous one is still staged";
  end;
  go := true;
  undefine replay;
  current := (current + 1) % ENTRIES;
  remaining := remaining - 1;
  if remaining = 0 then
    state := FINISH;
  else
    state := STAGE;
  end;
end;

-- tracker

rule "tracker takes request"
  !isundefined(request.kind)
==>
var e: entry_t;
begin
  if request.kind = WRITE then
    if tail = ENTRIES then
      error "write accepted into a full ring";
    end;
    e := entry(tail);
    address[e] := request.addr;
    stored[e] := false;
    gen[e] := false;
    tail := tail + 1;
  else
    if queued = READS then
      error "read accepted into a full queue";
    end;
    reads[queued].addr := request.addr;
    reads[queued].expect := youngest(request.addr);
    reads[queued].granted := false;
    for e2: entry_t do
      reads[queued].mask[e2] := live(e2) & address[e2] = request.addr;
    end;
    queued := queued + 1;
  end;
  undefine request;
end;

ruleset bad: boolean do
  rule "write departs"
    dp < tail & !stored[entry(dp)]
  ==>
  var e: entry_t;
  begin
    if state != IDLE & state != DRAIN then
      error "new write departs during a replay round";
    end;
    e := entry(dp);
    slot[slot_of(e)] := e;
    stored[e] := true;
    gen[e] := !gen[e];
    push_flight(e, bad);
    dram[address[e]].token := e;
    dram[address[e]].good := !bad;
    dp := dp + 1;
  end;

  rule "replay departs"
    !isundefined(go)
  ==>
  var e: entry_t;
  begin
    e := staged;
    if dp = tail | e != entry(dp) then
      error "replay departs out of issue order";
    end;
    gen[e] := !gen[e];
    push_flight(e, bad);
    dram[address[e]].token := staged_token;
    dram[address[e]].good := !bad;
    dp := dp + 1;
    undefine go;
    undefine staged;
    undefine staged_token;
  end;
endruleset;

rule "tracker takes flag decision"
  in_flight > 0
==>
var e: entry_t; d: count_t; current_departure: boolean;
begin
  e := flights[0].entry;
  d := distance(e);
  current_departure := live(e) & d >= chk & d < dp & gen[e] = flights[0].gen;
  if current_departure & !frozen then
    if d != chk then
      error "flag decision skipped an older departure";
    end;
    if flights[0].bad then
      if !isundefined(flag) then
        error "second flag before the sequencer took the first";
      end;
      frozen := true;
      flag := e;
    else
      chk := chk + 1;
    end;
  end;
  pop_flight();
end;

rule "entry retires"
  chk > 0
==>
var e: entry_t;
begin
  e := head;
  if youngest(address[e]) = e & !(dram[address[e]].token = e & dram[address[e]].good) then
    error "youngest write to an address retires without its data in dram";
  end;
  if exists i: flight_t do i < in_flight & flights[i].entry = e end then
    error "entry retires with a flag still to come";
  end;

  for a: addr_t do
    if dram[a].token = e then
      dram[a].token := ENTRIES;
    end;
  end;
  for i: read_t do
    if i < queued then
      reads[i].mask[e] := false;
      if reads[i].expect = e then
        reads[i].expect := ENTRIES;
      end;
    end;
  end;
  if slot[slot_of(e)] = e then
    undefine slot[slot_of(e)];
  end;
  undefine address[e];
  undefine stored[e];
  undefine gen[e];

  head := (head + 1) % ENTRIES;
  chk := chk - 1;
  dp := dp - 1;
  tail := tail - 1;
end;

rule "tracker grants read"
  isundefined(grant) & queued > 0 & !reads[0].granted & mask_empty(0)
==>
begin
  reads[0].granted := true;
  grant := true;
end;

rule "tracker takes round"
  !isundefined(round)
==>
begin
  if !frozen then
    error "round while checking";
  end;
  if !live(round) | distance(round) != chk then
    error "round does not start at the frozen entry";
  end;
  dp := chk;
  frozen := false;
  undefine round;
end;

rule "tracker takes stage"
  !isundefined(stage)
==>
begin
  if !isundefined(staged) then
    error "stage while the staged burst has not left";
  end;
  staged := stage;
  staged_token := slot[slot_of(stage)];
  stage_addr := address[stage];
  undefine stage;
end;

-- sequencer

rule "sequencer takes flag"
  !isundefined(flag)
==>
begin
  if state = IDLE then
    hold := true;
    round_entry := flag;
    state := DRAIN;
  elsif state != DRAIN & isundefined(pending_flag) then
    pending_flag := flag;
  else
    error "flag the sequencer does not expect";
  end;
  undefine flag;
end;

rule "sequencer starts round"
  state = DRAIN & drained()
==>
begin
  round := round_entry;
  current := round_entry;
  remaining := tail - distance(round_entry);
  state := STAGE;
end;

rule "sequencer stages entry"
  state = STAGE & isundefined(round) & isundefined(go)
==>
begin
  stage := current;
  state := REQUEST;
end;

rule "sequencer requests replay"
  state = REQUEST & !isundefined(stage_addr)
==>
begin
  replay := stage_addr;
  undefine stage_addr;
  state := ACCEPT;
end;

rule "sequencer ends round"
  state = FINISH & isundefined(go)
==>
begin
  if !isundefined(pending_flag) then
    round_entry := pending_flag;
    undefine pending_flag;
    round := round_entry;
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

-- properties

invariant "ownership"
  forall e: entry_t do
    (live(e) & stored[e]) -> slot[slot_of(e)] = e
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
  tail = 0 & queued = 0 & state = IDLE & in_flight = 0;

-- collisions the run must reach
cover "ring full" tail = ENTRIES;
cover "flag during a round" !isundefined(pending_flag);
cover "read held during a round" queued = READS & state = ACCEPT;
cover "older entry retired while later ones await replay" state = ACCEPT & chk > 0 & dp < tail;
cover "stale flag after a round" in_flight > 1 & state = STAGE;
