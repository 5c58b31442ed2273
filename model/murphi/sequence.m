-- Sequence checking of one stream against a lossy, reordering, duplicating network

const
  PACKET_LENGTH: 2;
  PACKETS: 12;
  NETWORK_SLOTS: 2;

  -- the long run sets PACKETS 32, clears READ_SIDE and enables the lines marked --long
  READ_SIDE: 1;
  DUPLICATION: 1;
  WINDOW_BITS: 8;
  LAST_INDEX: PACKETS * PACKET_LENGTH;

  -- 1 applies the late test of rule 3 to new and first packets as well
  LATE_FOR_NEW: 1;

type
  packet_t: 0..PACKETS - 1;
  index_t: 0..LAST_INDEX;
  count_t: 0..15;
  slot_t: 0..NETWORK_SLOTS - 1;

  message_t: record
    packet: packet_t;
    accepted_copy: boolean;
  end;

var
  sent: 0..PACKETS;
  network: array [slot_t] of record
    valid: boolean;
    message: message_t;
  end;
  rd: index_t;

  started: boolean;
  newest_index: index_t;
  newest_count: count_t;
  newest_length: 0..PACKET_LENGTH;
  window: array [0..WINDOW_BITS - 1] of boolean;

-- packet identity
function packet_index(p: packet_t): index_t;
begin
  return p * PACKET_LENGTH;
end;

function packet_count(p: packet_t): count_t;
begin
  return p % 16;
end;

function modulo16(x: -32..32): count_t;
begin
  return (x + 32) % 16;
end;

procedure clear_window();
begin
  for i: 0..WINDOW_BITS - 1 do
    window[i] := false;
  end;
  window[0] := true;
end;

procedure shift_window(g: 1..7);
begin
  for i := WINDOW_BITS - 1 to 0 by -1 do
    if i >= g then
      window[i] := window[i - g];
    else
      window[i] := false;
    end;
  end;
  window[0] := true;
end;

-- a packet of this index becomes the stream's own; no earlier copy may have been accepted
procedure accept(m: message_t);
var
  n: index_t;
begin
  n := packet_index(m.packet);
  assert !m.accepted_copy "ownership: packet accepted twice";
  assert n + PACKET_LENGTH > rd "data: accepted packet lies wholly behind rd";
  for s: slot_t do
    if network[s].valid & network[s].message.packet = m.packet then
      network[s].message.accepted_copy := true;
    end;
  end;
end;

-- rules of the specification, Sequence checking; returns true when accepted
function judge(m: message_t): boolean;
var
  n: index_t;
  c: count_t;
  distance: -LAST_INDEX..LAST_INDEX;
  g: count_t;
  d: count_t;
begin
  n := packet_index(m.packet);
  c := packet_count(m.packet);

  -- first packet
  if !started then
    if LATE_FOR_NEW = 1 & n + PACKET_LENGTH <= rd then
      return false;
    end;
    cover "first packet with nonzero count" c != 0;
    accept(m);
    started := true;
    newest_index := n;
    newest_count := c;
    newest_length := PACKET_LENGTH;
    clear_window();
    return true;
  end;

  distance := n - newest_index;

  -- new
  if distance > 0 then
    if LATE_FOR_NEW = 1 & n + PACKET_LENGTH <= rd then
      return false;
    end;
    g := modulo16(c - newest_count);
    cover "loss burst of 7, window restarts" distance = 8 * PACKET_LENGTH;
    cover "loss burst of 8, window restarts" distance = 9 * PACKET_LENGTH;
    cover "loss burst of 9, window restarts" distance = 10 * PACKET_LENGTH;
    --long cover "outage of 20 after count 0, count 5 restarts" newest_index = 0 & newest_count = 0 & n = 21 * PACKET_LENGTH & c = 5 & g = 5;
    accept(m);
    if g >= 1 & g <= 7 & distance = g * newest_length then
      shift_window(g);
    else
      clear_window();
    end;
    newest_index := n;
    newest_count := c;
    newest_length := PACKET_LENGTH;
    assert newest_index <= LAST_INDEX "order: newest index out of range";
    return true;
  end;

  -- same or older
  d := modulo16(newest_count - c);
  if d <= 7 & distance = -d * newest_length then
    if window[d] then
      cover "duplicate at the window edge" d = 7;
      return false;
    end;
    if n + PACKET_LENGTH <= rd then
      return false;
    end;
    accept(m);
    window[d] := true;
    return true;
  end;
  --long cover "packet 30 late, count aliases 2 ahead" distance = -30 * PACKET_LENGTH;
  return false;
end;

startstate
begin
  sent := 0;
  for s: slot_t do
    network[s].valid := false;
    undefine network[s].message;
  end;
  rd := 0;
  started := false;
  undefine newest_index;
  undefine newest_count;
  undefine newest_length;
  undefine window;
end;

-- sender and network
rule "send" sent < PACKETS ==>
var
  placed: boolean;
begin
  placed := false;
  for s: slot_t do
    if !placed & !network[s].valid then
      network[s].valid := true;
      network[s].message.packet := sent;
      network[s].message.accepted_copy := false;
      placed := true;
    end;
  end;
  if placed then
    sent := sent + 1;
  end;
end;

rule "lose at the sender" sent < PACKETS ==>
begin
  sent := sent + 1;
end;

ruleset s: slot_t do
  rule "lose in flight" network[s].valid ==>
  begin
    network[s].valid := false;
    undefine network[s].message;
  end;

  ruleset t: slot_t do
    rule "duplicate" DUPLICATION = 1 & network[s].valid & !network[t].valid ==>
    begin
      network[t] := network[s];
    end;
  end;

  rule "deliver" network[s].valid ==>
  var
    m: message_t;
    taken: boolean;
    before: index_t;
    was_started: boolean;
  begin
    m := network[s].message;
    network[s].valid := false;
    undefine network[s].message;
    was_started := started;
    if started then
      before := newest_index;
    end;
    taken := judge(m);
    if was_started then
      assert newest_index >= before "order: newest index went back";
    end;
  end;
end;

-- read side
rule "release" READ_SIDE = 1 & rd < LAST_INDEX ==>
begin
  rd := rd + 1;
end;


-- every packet sent, judged and released
rule "end of run" sent = PACKETS & (READ_SIDE = 0 | rd = LAST_INDEX) & forall s: slot_t do !network[s].valid end ==>
begin
end;
