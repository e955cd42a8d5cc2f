-- pseudowire messages of one E1: sequence window, jitter slots, playout
-- packets may be lost, repeated and reordered, within the delay window

const
  SEQ_MOD: 8;
  WINDOW: 4;
  SLOTS: 4;
  LAST_ID: 11;
  CHANNEL: 2;

type
  id_t: 0..LAST_ID;
  seq_t: 0..SEQ_MOD - 1;
  slot_t: 0..SLOTS - 1;
  count_t: 0..SLOTS;
  send_t: 0..LAST_ID + 1;
  place_t: 0..CHANNEL - 1;

var
  next_send: send_t;
  channel: array [place_t] of record
    full: boolean;
    id: id_t;
  end;
  expected_valid: boolean;
  expected: seq_t;
  read_slot: slot_t;
  count: count_t;
  started: boolean;
  slot_id: array [slot_t] of id_t;
  played_valid: boolean;
  played: id_t;

function behind(e: seq_t; s: seq_t): 0..SEQ_MOD - 1;
begin
  return (e + SEQ_MOD - s) % SEQ_MOD;
end;

-- packets older than the delay window are gone from the network
function fresh(): boolean;
begin
  for p: place_t do
    if channel[p].full & next_send - channel[p].id >= WINDOW then
      return false;
    endif;
  endfor;
  return true;
end;

-- sender
ruleset p: place_t do
  rule "send"
    next_send <= LAST_ID & !channel[p].full & fresh()
  ==>
  begin
    channel[p].full := true;
    channel[p].id := next_send;
    next_send := next_send + 1;
  end;
endruleset;

-- network
ruleset i: place_t do
  rule "lose"
    channel[i].full
  ==>
  begin
    channel[i].full := false;
    undefine channel[i].id;
  end;

  ruleset j: place_t do
    rule "repeat"
      channel[i].full & !channel[j].full
    ==>
    begin
      channel[j].full := true;
      channel[j].id := channel[i].id;
    end;
  endruleset;

  -- receiver, one packet at a time and in any order
  rule "deliver"
    channel[i].full
  ==>
  var packet: id_t;
      sequence: seq_t;
      slot: slot_t;
  begin
    packet := channel[i].id;
    channel[i].full := false;
    undefine channel[i].id;
    sequence := packet % SEQ_MOD;
    if expected_valid & behind(expected, sequence) >= 1 & behind(expected, sequence) <= WINDOW then
      -- late or repeated: dropped
    elsif count = SLOTS then
      -- slip by deletion
    else
      slot := (read_slot + count) % SLOTS;
      assert !(started & slot = read_slot) "write into the slot being played";
      slot_id[slot] := packet;
      count := count + 1;
      expected := (sequence + 1) % SEQ_MOD;
      expected_valid := true;
    endif;
  end;
endruleset;

-- playout: the word 31 request of the E1
rule "interval end" true
==>
begin
  if !started then
    if count >= 2 then
      started := true;
      assert !played_valid | slot_id[read_slot] > played "playout goes backwards";
      played := slot_id[read_slot];
      played_valid := true;
    endif;
  elsif count >= 2 then
    read_slot := (read_slot + 1) % SLOTS;
    count := count - 1;
    assert slot_id[read_slot] > played "playout goes backwards";
    played := slot_id[read_slot];
  else
    -- slip by repetition
  endif;
end;

procedure restart();
begin
  next_send := 0;
  for p: place_t do
    channel[p].full := false;
    undefine channel[p].id;
  endfor;
  expected_valid := false;
  expected := 0;
  read_slot := 0;
  count := 0;
  started := false;
  undefine slot_id;
  played_valid := false;
  played := 0;
end;

-- the bounded sender has run out of intervals: both ends start again
rule "restart"
  next_send > LAST_ID & forall p: place_t do !channel[p].full endforall
==>
begin
  restart();
end;

startstate
begin
  restart();
end;

invariant "started E1 holds its playing slot"
  started -> count >= 1;
