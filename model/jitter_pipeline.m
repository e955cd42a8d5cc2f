-- jitter control of one E1, cycle by cycle: the rebuild allocates a slot at
-- the header and commits at tlast, while the playout pipeline reads the
-- same table at edge 1 and the macro at edge 2

const
  SLOTS: 4;
  FRAMES: 2;

type
  slot_t: 0..SLOTS - 1;
  count_t: 0..SLOTS;
  frame_t: 0..FRAMES;
  phase_t: enum { IDLE, DROP, WRITE };
  rebuild_t: 0..4;
  playout_t: 0..2;

var
  read_slot: slot_t;
  count: count_t;
  started: boolean;
  phase: phase_t;
  write_slot: slot_t;
  frames_left: frame_t;
  pending_write: boolean;
  request_valid: boolean;
  request_last: boolean;
  read_valid: boolean;
  read_from: slot_t;
  committed: array [slot_t] of boolean;
  intact: array [slot_t] of boolean;

function committed_count(): count_t;
var total: count_t;
begin
  total := 0;
  for s: slot_t do
    if committed[s] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

-- one clock edge; rebuild input 0 none, 1 header, 2 frame, 3 good tlast,
-- 4 bad tlast; playout input 0 none, 1 a word, 2 word 31
ruleset rebuild_in: rebuild_t; playout_in: playout_t do
  rule "edge"
    (rebuild_in = 1 -> phase = IDLE)
    & (rebuild_in = 2 -> phase = WRITE & frames_left > 0 & !pending_write)
    & (rebuild_in >= 3 -> phase != IDLE & (phase = WRITE -> frames_left = 0 & !pending_write))
  ==>
  var commit: 0..1;
      advance: 0..1;
      next_read: slot_t;
      next_started: boolean;
      playout_macro: boolean;
  begin
    commit := 0;
    advance := 0;
    next_read := read_slot;
    next_started := started;

    -- edge 2: the macro read of the request looked up at edge 1
    playout_macro := read_valid;
    if read_valid then
      assert intact[read_from] "playout reads a slot that is not a whole committed packet";
    endif;

    -- the frame line waiting for the macro, unless playout holds it
    if pending_write & !playout_macro then
      assert !(started & write_slot = read_slot) "write into the slot being played";
      assert !committed[write_slot] "write into a committed slot";
      intact[write_slot] := false;
      pending_write := false;
    endif;

    -- edge 1: table lookup and update by the request registered at edge 0
    read_valid := request_valid & started;
    read_from := read_slot;
    if request_valid & request_last then
      if !started then
        if count >= 2 then
          next_started := true;
        endif;
      elsif count >= 2 then
        advance := 1;
        next_read := (read_slot + 1) % SLOTS;
        committed[read_slot] := false;
      endif;
    endif;

    -- rebuild
    switch rebuild_in
    case 1:
      if count = SLOTS then
        phase := DROP;
      else
        phase := WRITE;
        write_slot := (read_slot + count) % SLOTS;
        frames_left := FRAMES;
      endif;
    case 2:
      frames_left := frames_left - 1;
      pending_write := true;
    case 3:
      if phase = WRITE then
        commit := 1;
        committed[write_slot] := true;
        intact[write_slot] := true;
      endif;
      phase := IDLE;
    case 4:
      phase := IDLE;
    endswitch;

    -- one count update a cycle
    count := count + commit - advance;
    read_slot := next_read;
    started := next_started;

    -- edge 0: request registered at the pins
    request_valid := playout_in != 0;
    request_last := playout_in = 2;
  end;
endruleset;

startstate
begin
  read_slot := 0;
  count := 0;
  started := false;
  phase := IDLE;
  write_slot := 0;
  frames_left := 0;
  pending_write := false;
  request_valid := false;
  request_last := false;
  read_valid := false;
  read_from := 0;
  for s: slot_t do
    committed[s] := false;
    intact[s] := false;
  endfor;
end;

invariant "count equals the committed slots"
  count = committed_count();

invariant "started E1 holds its playing slot"
  started -> count >= 1 & committed[read_slot];
