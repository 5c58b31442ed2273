-- Port A window writes and port B release pipeline of one stream's sample buffer

const
  SLOTS: 16;
  GUARD: 6;
  READ_MODULUS: 64;
  RELEASES: 10;
  LAST_INDEX: RELEASES + SLOTS;

  -- 1 keeps the clock ratio of 115 MHz to 100 MHz, 0 allows any interleaving
  RATIO_BOUND: 1;

  -- 0 switches the lower guard on with the synchronized running flag, as written in the specification
  GUARD_FROM_ARM: 1;

type
  index_t: 0..LAST_INDEX;
  gray_t: 0..READ_MODULUS - 1;
  address_t: 0..SLOTS - 1;
  content_t: enum { GARBAGE, MARKER, SAMPLE };
  phase_t: enum { SCRUB, WAIT, RUN };

  slot_t: record
    content: content_t;
    index: index_t;
  end;

  request_t: record
    valid: boolean;
    index: index_t;
  end;

var
  memory: array [address_t] of slot_t;

  -- core side
  phase: phase_t;
  scrub_address: 0..SLOTS;
  ready: boolean;
  running: boolean;
  released: 0..RELEASES;
  read_done: 0..RELEASES;
  gray: gray_t;
  gray_before: gray_t;
  ready_before: boolean;
  running_before: boolean;
  issued_last: boolean;
  due_waiting: boolean;
  release_register: request_t;
  read_request: request_t;
  marker_request: request_t;

  -- packet side
  gray_first: gray_t;
  gray_second: gray_t;
  ready_first: boolean;
  ready_second: boolean;
  running_first: boolean;
  running_second: boolean;
  rd: index_t;
  write_register: request_t;
  port_a_register: request_t;

  -- clock ratio
  core_edges: 0..2;
  packet_edges: 0..1;

function to_gray(x: 0..READ_MODULUS - 1): gray_t;
begin
  return x ^ (x >> 1);
end;

function from_gray(g: gray_t): gray_t;
var
  b: gray_t;
  shifted: gray_t;
begin
  b := g;
  shifted := g >> 1;
  while shifted != 0 do
    b := b ^ shifted;
    shifted := shifted >> 1;
  end;
  return b;
end;

procedure clear_request(var q: request_t);
begin
  q.valid := false;
  undefine q.index;
end;

startstate
begin
  for a: address_t do
    memory[a].content := GARBAGE;
    undefine memory[a].index;
  end;
  phase := SCRUB;
  scrub_address := 0;
  ready := false;
  running := false;
  released := 0;
  read_done := 0;
  gray := 0;
  gray_before := 0;
  ready_before := false;
  running_before := false;
  issued_last := false;
  due_waiting := false;
  clear_request(release_register);
  clear_request(read_request);
  clear_request(marker_request);
  gray_first := 0;
  gray_second := 0;
  ready_first := false;
  ready_second := false;
  running_first := false;
  running_second := false;
  rd := 0;
  clear_request(write_register);
  clear_request(port_a_register);
  core_edges := 0;
  packet_edges := 0;
end;

-- one clk_core edge; due and start are chosen by the environment
ruleset due: boolean do
ruleset start: boolean do
rule "clk_core edge"
  (RATIO_BOUND = 0 | core_edges < 2) & (phase = RUN | !due) & (phase = WAIT | !start)
==>
var
  a: address_t;
  issue: boolean;
begin
  gray_before := gray;
  ready_before := ready;
  running_before := running;

  -- port B
  assert !(read_request.valid & marker_request.valid) "DR-1: port B read and marker write on one edge";
  if read_request.valid then
    a := read_request.index % SLOTS;
    assert memory[a].content = MARKER | (memory[a].content = SAMPLE & memory[a].index = read_request.index)
      "data: release returned another index's sample";
    read_done := read_done + 1;
  end;
  if marker_request.valid then
    a := marker_request.index % SLOTS;
    assert memory[a].content = MARKER | (memory[a].content = SAMPLE & memory[a].index = marker_request.index)
      "ownership: marker write destroyed a newer sample";
    memory[a].content := MARKER;
    undefine memory[a].index;
  end;

  -- scrub
  if phase = SCRUB then
    memory[scrub_address].content := MARKER;
    undefine memory[scrub_address].index;
    scrub_address := scrub_address + 1;
    if scrub_address = SLOTS then
      phase := WAIT;
      ready := true;
    end;
  end;

  -- start
  if start then
    phase := RUN;
    running := true;
  end;

  -- issue, never one stream on two consecutive edges
  marker_request := read_request;
  read_request := release_register;
  issue := phase = RUN & (due | due_waiting) & !issued_last & released < RELEASES;
  if phase = RUN & (due | due_waiting) & !issue & released < RELEASES then
    assert !due_waiting | issued_last "deadlock: due sample not released";
    due_waiting := true;
  else
    due_waiting := false;
  end;
  if issue then
    release_register.valid := true;
    release_register.index := released;
    released := released + 1;
    gray := to_gray(released % READ_MODULUS);
  else
    clear_request(release_register);
  end;
  issued_last := issue;

  if core_edges < 2 then
    core_edges := core_edges + 1;
  end;
  packet_edges := 0;
end;
end;
end;

-- one clk_pkt edge; the synchronizer's first stage may take the value from before the last clk_core edge
ruleset fresh: boolean do
ruleset offset: 0..SLOTS + 1 do
ruleset offer: boolean do
rule "clk_pkt edge"
  (RATIO_BOUND = 0 | packet_edges < 1) & (offer | offset = 0) & (fresh | core_edges > 0)
==>
var
  a: address_t;
  k: -1..LAST_INDEX + SLOTS + 1;
  low: 0..GUARD;
  running_seen: boolean;
begin
  -- port A
  if port_a_register.valid then
    a := port_a_register.index % SLOTS;
    assert port_a_register.index >= read_done "ownership: port A wrote an index already read";
    assert !(read_request.valid & read_request.index % SLOTS = a) "ownership: port A meets a port B read";
    assert !(marker_request.valid & marker_request.index % SLOTS = a) "ownership: port A meets a marker write";
    assert memory[a].content = MARKER | (memory[a].content = SAMPLE & memory[a].index = port_a_register.index)
      "ownership: port A overwrote an unreleased sample";
    memory[a].content := SAMPLE;
    memory[a].index := port_a_register.index;
  end;
  port_a_register := write_register;

  -- write window
  running_seen := running_second;
  if GUARD_FROM_ARM = 1 then
    running_seen := true;
  end;
  if running_seen then
    low := GUARD;
  else
    low := 0;
  end;
  k := rd - 1 + offset;
  if offer & ready_second & k >= 0 & k <= LAST_INDEX & k >= rd + low & k < rd + SLOTS - GUARD then
    write_register.valid := true;
    write_register.index := k;
  else
    clear_request(write_register);
  end;

  -- full read index
  if ready_second then
    rd := rd + ((from_gray(gray_second) - rd % READ_MODULUS + READ_MODULUS) % READ_MODULUS);
  else
    rd := 0;
  end;

  -- synchronizers
  gray_second := gray_first;
  ready_second := ready_first;
  running_second := running_first;
  if fresh then
    gray_first := gray;
    ready_first := ready;
    running_first := running;
  else
    gray_first := gray_before;
    ready_first := ready_before;
    running_first := running_before;
  end;

  if packet_edges < 1 then
    packet_edges := packet_edges + 1;
  end;
  core_edges := 0;
end;
end;
end;
end;
