-- ============================================================================
-- pwe_messages.m: window refill protocol, message level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

-- A half holds HALF_BEATS beats and a packet at most MAX_HALVES halves. The
-- switches select the fixed rules. make model-mutants clears each in turn and
-- expects the checker to fail.
const
  CORES          : 2;
  HALF_BEATS     : 1;
  MAX_HALVES     : 3;
  MAX_BEATS      : HALF_BEATS * MAX_HALVES;
  SLOTS          : 2;
  LANE_DEPTH     : 2;

  DROP_PAST_END  : true;
  CLEAR_POISON   : true;
  OPEN_WAIT      : true;
  SELF_VALID     : true;

type
  Core      : scalarset(CORES);
  Epoch     : 0..3;
  HalfIndex : 0..MAX_HALVES;
  Physical  : 0..1;
  BeatIndex : 0..HALF_BEATS-1;
  PacketBeat: 0..MAX_BEATS-1;
  Length    : 1..MAX_BEATS;
  Count     : 0..MAX_BEATS;
  Credit    : 0..2;
  Slot      : 0..SLOTS-1;

  Command   : enum { IDLE, LOAD, ADVANCE, OPEN };

  -- ghost identity of a beat: epoch and packet beat
  Word : record
    epoch : Epoch;
    beat  : PacketBeat;
  end;

  Window : record
    open     : boolean;
    epoch    : Epoch;
    first    : HalfIndex;
    length   : Length;
    valid    : array [Physical] of boolean;
    poison   : array [Physical] of array [BeatIndex] of boolean;
    data     : array [Physical] of array [BeatIndex] of Word;
    pending  : boolean;
  end;

  Message : record
    credit : boolean;
    epoch  : Epoch;
    length : Length;
  end;

  Lane : record
    count : 0..LANE_DEPTH;
    entry : array [0..LANE_DEPTH-1] of Message;
  end;

  Table : record
    epoch  : Epoch;
    length : Length;
    next   : HalfIndex;
    credit : Credit;
  end;

  Job : record
    active : boolean;
    core   : Core;
    epoch  : Epoch;
    half   : HalfIndex;
    beat   : PacketBeat;
    stop   : PacketBeat;
  end;

  SlotState : enum { FREE, WAITING, FILLED };

  Beat : record
    core   : Core;
    half   : Physical;
    offset : BeatIndex;
    last   : boolean;
    epoch  : Epoch;
    beat   : PacketBeat;
    poison : boolean;
  end;

  Staging : record
    state : SlotState;
    beat  : Beat;
  end;

var
  command    : array [Core] of Command;
  window     : array [Core] of Window;
  lane       : array [Core] of Lane;
  table      : array [Core] of Table;
  job        : Job;
  staging    : array [Slot] of Staging;
  head       : Slot;
  tail       : Slot;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function holds_beats(half : HalfIndex; length : Length) : boolean;
begin
  return half * HALF_BEATS < length;
end;

function next_slot(s : Slot) : Slot;
begin
  return (s + 1) % SLOTS;
end;

procedure invalidate(c : Core; p : Physical);
begin
  window[c].valid[p] := false;
  for b : BeatIndex do
    if CLEAR_POISON then
      window[c].poison[p][b] := false;
    endif;
    undefine window[c].data[p][b];
  endfor;
end;

procedure send(c : Core; m : Message);
begin
  assert lane[c].count < LANE_DEPTH "return lane overflow";
  lane[c].entry[lane[c].count] := m;
  lane[c].count := lane[c].count + 1;
end;

procedure send_credit(c : Core);
var m : Message;
begin
  m.credit := true;
  m.epoch := window[c].epoch;
  undefine m.length;
  send(c, m);
end;

procedure pop_lane(c : Core);
begin
  for i : 0..LANE_DEPTH-2 do
    lane[c].entry[i] := lane[c].entry[i+1];
  endfor;
  undefine lane[c].entry[LANE_DEPTH-1];
  lane[c].count := lane[c].count - 1;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for c : Core do
    command[c] := IDLE;
    window[c].open := false;
    window[c].epoch := 0;
    window[c].first := 0;
    undefine window[c].length;
    for p : Physical do
      invalidate(c, p);
      for b : BeatIndex do
        window[c].poison[p][b] := false;
      endfor;
    endfor;
    window[c].pending := false;
    lane[c].count := 0;
    undefine lane[c].entry;
    table[c].epoch := 0;
    undefine table[c].length;
    table[c].next := 0;
    table[c].credit := 0;
  endfor;
  job.active := false;
  undefine job.core;
  undefine job.epoch;
  undefine job.half;
  undefine job.beat;
  undefine job.stop;
  for s : Slot do
    staging[s].state := FREE;
    undefine staging[s].beat;
  endfor;
  head := 0;
  tail := 0;
end;

-- ----------------------------------------------------------------------------
-- Handler cores
-- ----------------------------------------------------------------------------

ruleset c : Core; k : Command do
  rule "present command"
    command[c] = IDLE & k != IDLE
  ==>
    command[c] := k;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Slice command stage
-- ----------------------------------------------------------------------------

ruleset c : Core do
  rule "LOAD without a window"
    command[c] = LOAD & !window[c].open
  ==>
    command[c] := IDLE;
  endrule;

  -- A load in half h+1 waits exactly like ADVANCE, so only loads in half h
  -- are presented.
  rule "LOAD"
    command[c] = LOAD & window[c].open & window[c].valid[window[c].first % 2]
  ==>
    command[c] := IDLE;
  endrule;

  rule "ADVANCE without a window"
    command[c] = ADVANCE & !window[c].open
  ==>
    command[c] := IDLE;
  endrule;

  rule "ADVANCE past the packet end"
    command[c] = ADVANCE & window[c].open & DROP_PAST_END
    & window[c].valid[(window[c].first + 1) % 2]
    & !holds_beats(window[c].first + 1, window[c].length)
  ==>
    command[c] := IDLE;
  endrule;

  rule "ADVANCE"
    command[c] = ADVANCE & window[c].open
    & window[c].valid[(window[c].first + 1) % 2]
    & (holds_beats(window[c].first + 1, window[c].length) | !DROP_PAST_END)
  ==>
  var p : Physical;
  begin
    p := window[c].first % 2;
    invalidate(c, p);
    window[c].first := window[c].first + 1;
    if holds_beats(window[c].first + 1, window[c].length) | !DROP_PAST_END then
      send_credit(c);
    elsif SELF_VALID then
      window[c].valid[p] := true;
    endif;
    command[c] := IDLE;
  endrule;
endruleset;

-- The length is picked when the OPEN is accepted, in place of the LENGTH
-- command before it. The lane stands in for the message buffer.
ruleset c : Core; n : Length do
  rule "OPEN"
    command[c] = OPEN
    & (!window[c].pending | !OPEN_WAIT)
    & lane[c].count < LANE_DEPTH
  ==>
  var m : Message;
  begin
    invalidate(c, 0);
    invalidate(c, 1);
    window[c].open := true;
    window[c].epoch := (window[c].epoch + 1) % 4;
    window[c].first := 0;
    window[c].length := n;
    window[c].pending := true;
    if !holds_beats(1, n) & SELF_VALID then
      window[c].valid[1] := true;
    endif;

    m.credit := false;
    m.epoch := window[c].epoch;
    m.length := n;
    send(c, m);
    command[c] := IDLE;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Prefetcher return lanes
-- ----------------------------------------------------------------------------

ruleset c : Core do
  rule "credit arrives"
    lane[c].count > 0 & lane[c].entry[0].credit
  ==>
    assert lane[c].entry[0].epoch = table[c].epoch "credit of another epoch";
    assert table[c].credit < 2 "credit count above 2";
    table[c].credit := table[c].credit + 1;
    pop_lane(c);
  endrule;

  rule "OPEN arrives"
    lane[c].count > 0 & !lane[c].entry[0].credit
  ==>
    assert lane[c].entry[0].epoch = (table[c].epoch + 1) % 4 "OPEN out of sequence";
    table[c].epoch := lane[c].entry[0].epoch;
    table[c].length := lane[c].entry[0].length;
    table[c].next := 0;
    if holds_beats(1, lane[c].entry[0].length) then
      table[c].credit := 2;
    else
      table[c].credit := 1;
    endif;
    if job.active & job.core = c then
      job.active := false;
      undefine job.core;
      undefine job.epoch;
      undefine job.half;
      undefine job.beat;
      undefine job.stop;
    endif;
    pop_lane(c);
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Scheduler
-- ----------------------------------------------------------------------------

-- Any core with a credit may be picked, which covers round-robin order.
ruleset c : Core do
rule "pick a core"
  !job.active & table[c].credit > 0
==>
var first : Count;
var stop : Count;
begin
  first := table[c].next * HALF_BEATS;
  stop := first + HALF_BEATS;
  if stop > table[c].length then
    stop := table[c].length;
  endif;
  assert first < stop "credit for a half without packet beats";

  job.active := true;
  job.core := c;
  job.epoch := table[c].epoch;
  job.half := table[c].next;
  job.beat := first;
  job.stop := stop - 1;
  table[c].credit := table[c].credit - 1;
  table[c].next := table[c].next + 1;
endrule;
endruleset;

rule "issue request"
  job.active & staging[tail].state = FREE
==>
begin
  staging[tail].state := WAITING;
  staging[tail].beat.core := job.core;
  staging[tail].beat.half := job.half % 2;
  staging[tail].beat.offset := job.beat % HALF_BEATS;
  staging[tail].beat.last := job.beat = job.stop;
  staging[tail].beat.epoch := job.epoch;
  staging[tail].beat.beat := job.beat;
  undefine staging[tail].beat.poison;
  tail := next_slot(tail);
  if job.beat = job.stop then
    job.active := false;
    undefine job.core;
    undefine job.epoch;
    undefine job.half;
    undefine job.beat;
    undefine job.stop;
  else
    job.beat := job.beat + 1;
  endif;
endrule;

-- ----------------------------------------------------------------------------
-- Packet buffer and staging
-- ----------------------------------------------------------------------------

-- The last beat of every half comes back poisoned, so that a stale poison
-- bit shows at the packet end of a later, shorter packet.
ruleset s : Slot do
  rule "response"
    staging[s].state = WAITING
  ==>
    staging[s].state := FILLED;
    staging[s].beat.poison := staging[s].beat.offset = HALF_BEATS - 1;
  endrule;
endruleset;

rule "fill beat"
  staging[head].state = FILLED
==>
var f : Beat;
begin
  f := staging[head].beat;
  staging[head].state := FREE;
  undefine staging[head].beat;
  head := next_slot(head);

  alias w : window[f.core] do
    assert w.open "fill beat for a closed window";
    if f.epoch = w.epoch then
      assert !w.valid[f.half] "fill beat for a valid half";
      assert !w.pending | f.beat = 0 "first beat of an OPEN is not packet beat 0";
      w.data[f.half][f.offset].epoch := f.epoch;
      w.data[f.half][f.offset].beat := f.beat;
      w.poison[f.half][f.offset] := f.poison;
      w.pending := false;
      if f.last then
        w.valid[f.half] := true;
      endif;
    else
      assert f.epoch = (w.epoch + 3) % 4 "fill beat from two OPENs back";
    endif;
  endalias;
endrule;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- A valid half holds the beats of its own logical half and epoch, and a beat
-- past the packet end carries no poison.
invariant "valid half holds its own beats"
  forall c : Core do
    window[c].open ->
    forall p : Physical do
      window[c].valid[p] ->
      forall b : BeatIndex do
        forall j : 0..1 do
          ((window[c].first + j) % 2 = p) ->
          (((window[c].first + j) * HALF_BEATS + b < window[c].length) ->
             (!isundefined(window[c].data[p][b].epoch)
              & window[c].data[p][b].epoch = window[c].epoch
              & window[c].data[p][b].beat = (window[c].first + j) * HALF_BEATS + b))
          & (((window[c].first + j) * HALF_BEATS + b >= window[c].length) ->
             !window[c].poison[p][b])
        endforall
      endforall
    endforall
  endforall;

invariant "credits bounded by the halves left"
  forall c : Core do
    table[c].credit <= 2
  endforall;

liveness "every OPEN receives its first beat"
  forall c : Core do !window[c].pending endforall;

liveness "every command port drains"
  forall c : Core do command[c] = IDLE endforall;
