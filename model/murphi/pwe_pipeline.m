-- ============================================================================
-- pwe_pipeline.m: refill pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

-- Core 0 sits in slice 0 and core 1 in slice 1, behind station ST2. Every
-- rule firing is one clock cycle. The switches select the same-edge
-- priorities that the model fixed; make model-mutants clears each in turn.
-- The model checks safety only, because the liveness proof over its state
-- space does not end within the run limit. The message model checks liveness.
const
  CORES            : 2;
  HALF_BEATS       : 1;
  MAX_HALVES       : 3;
  MAX_BEATS        : HALF_BEATS * MAX_HALVES;
  SLOTS            : 2;

  OPEN_OVER_VALID  : true;
  OPEN_OVER_WRITE  : true;
  CREDIT_FIRST     : true;
  OPEN_OVER_PICK   : true;

type
  Core      : 0..CORES-1;
  Epoch     : 0..3;
  HalfIndex : 0..MAX_HALVES;
  Physical  : 0..1;
  BeatIndex : 0..HALF_BEATS-1;
  PacketBeat: 0..MAX_BEATS-1;
  Length    : 1..MAX_BEATS;
  Count     : 0..MAX_BEATS;
  Credit    : 0..3;
  Slot      : 0..SLOTS-1;
  Response  : 0..SLOTS;

  Command   : enum { IDLE, LOAD, ADVANCE, OPEN };

  Word : record
    epoch : Epoch;
    beat  : PacketBeat;
  end;

  Request : record
    kind   : Command;
    length : Length;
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
    epoch  : Epoch;
    length : Length;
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
  -- slice command registers and window tables
  command      : array [Core] of Request;
  window       : array [Core] of Window;
  self_valid   : array [Core] of Physical;
  strobe       : array [Core] of boolean;
  message      : array [Core] of Message;
  fill_in      : array [Core] of Beat;

  -- station ST2
  station_strobe  : boolean;
  station_message : Message;
  station_fill    : Beat;

  -- prefetcher
  lane_message : array [Core] of Message;
  table        : array [Core] of Table;
  job          : Job;
  served       : Core;
  staging      : array [Slot] of Staging;
  head         : Slot;
  tail         : Slot;
  staging_read : Beat;
  fill_out     : Beat;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function holds_beats(half : HalfIndex; length : Length) : boolean;
begin
  return half * HALF_BEATS < length;
end;

function half_correct(w : Window; p : Physical) : boolean;
begin
  for b : BeatIndex do
    for j : 0..1 do
      if (w.first + j) % 2 = p then
        if (w.first + j) * HALF_BEATS + b < w.length then
          if isundefined(w.data[p][b].epoch) then
            return false;
          endif;
          if w.data[p][b].epoch != w.epoch
             | w.data[p][b].beat != (w.first + j) * HALF_BEATS + b then
            return false;
          endif;
        elsif w.poison[p][b] then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

procedure invalidate(var w : Window; p : Physical);
begin
  w.valid[p] := false;
  for b : BeatIndex do
    w.poison[p][b] := false;
    undefine w.data[p][b];
  endfor;
end;

procedure clear_job();
begin
  job.active := false;
  undefine job.core;
  undefine job.epoch;
  undefine job.half;
  undefine job.beat;
  undefine job.stop;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for c : Core do
    command[c].kind := IDLE;
    undefine command[c].length;
    window[c].open := false;
    window[c].epoch := 0;
    window[c].first := 0;
    undefine window[c].length;
    for p : Physical do
      invalidate(window[c], p);
    endfor;
    window[c].pending := false;
    undefine self_valid[c];
    strobe[c] := false;
    undefine message[c];
    undefine fill_in[c];
    undefine lane_message[c];
    table[c].epoch := 0;
    undefine table[c].length;
    table[c].next := 0;
    table[c].credit := 0;
  endfor;
  station_strobe := false;
  undefine station_message;
  undefine station_fill;
  clear_job();
  served := CORES - 1;
  for s : Slot do
    staging[s].state := FREE;
    undefine staging[s].beat;
  endfor;
  head := 0;
  tail := 0;
  undefine staging_read;
  undefine fill_out;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: the command each core presents (taken only when its
-- command register frees), its OPEN length, and the staging slot that the
-- packet buffer answers (SLOTS for none). Core 0 opens packets of two and
-- three halves, and loads and advances. Core 1 opens one packet of three
-- halves, whose beats and OPEN message pass ST2 and share the staging slots
-- with core 0.
ruleset present0 : Command; length0 : Length;
        present1 : Command; length1 : Length;
        answer : Response do
rule "clock"
  ((present0 = OPEN & length0 >= 2) | (present0 != OPEN & length0 = 1))
  & ((present1 = OPEN & length1 = MAX_BEATS & !window[1].open)
     | (present1 = IDLE & length1 = 1))
  & (answer = SLOTS | staging[answer].state = WAITING)
==>
var next_window  : array [Core] of Window;
var next_self    : array [Core] of Physical;
var next_strobe  : array [Core] of boolean;
var next_message : array [Core] of Message;
var executes     : array [Core] of boolean;
var opens        : array [Core] of boolean;
var writes       : array [Core] of boolean;
var present      : array [Core] of Request;
var next_table   : array [Core] of Table;
var picked       : boolean;
var pick         : Core;
var credit_in    : array [Core] of boolean;
var first        : Count;
var stop         : Count;
var f            : Beat;
var tail_free    : boolean;
begin
  present[0].kind := present0;
  present[0].length := length0;
  present[1].kind := present1;
  present[1].length := length1;

  -- slice command stage
  for c : Core do
    next_window[c] := window[c];
    undefine next_self[c];
    next_strobe[c] := false;
    undefine next_message[c];
    executes[c] := false;
    opens[c] := false;

    alias w : window[c]; nw : next_window[c]; k : command[c] do
      writes[c] := false;
      if !isundefined(fill_in[c].epoch) then
        if w.open then
          writes[c] := fill_in[c].epoch = w.epoch;
        endif;
      endif;

      if k.kind = LOAD then
        if !w.open then
          executes[c] := true;
        elsif w.valid[w.first % 2] & !writes[c] then
          assert half_correct(w, w.first % 2) "load reads a beat of another epoch or half";
          executes[c] := true;
        endif;

      elsif k.kind = ADVANCE then
        if !w.open then
          executes[c] := true;
        elsif w.valid[(w.first + 1) % 2] then
          executes[c] := true;
          if holds_beats(w.first + 1, w.length) then
            invalidate(nw, w.first % 2);
            nw.first := w.first + 1;
            if holds_beats(w.first + 2, w.length) then
              next_strobe[c] := true;
            else
              next_self[c] := w.first % 2;
            endif;
          endif;
        endif;

      elsif k.kind = OPEN then
        if !w.pending & isundefined(message[c].epoch) then
          executes[c] := true;
          opens[c] := true;
          invalidate(nw, 0);
          invalidate(nw, 1);
          nw.open := true;
          nw.epoch := (w.epoch + 1) % 4;
          nw.first := 0;
          nw.length := k.length;
          nw.pending := true;
          if !holds_beats(1, k.length) then
            next_self[c] := 1;
          endif;
          next_message[c].epoch := nw.epoch;
          next_message[c].length := k.length;
        endif;
      endif;

      -- self-validation from the command of the last cycle
      if !isundefined(self_valid[c]) & (!opens[c] | !OPEN_OVER_VALID) then
        nw.valid[self_valid[c]] := true;
      endif;

      -- fill write from the fill input register
      if !isundefined(fill_in[c].epoch) then
        f := fill_in[c];
        assert w.open "fill beat for a closed window";
        if writes[c] then
          assert !w.valid[f.half] "fill beat for a valid half";
          assert !w.pending | f.beat = 0 "first beat of an OPEN is not packet beat 0";
          if !opens[c] | !OPEN_OVER_WRITE then
            nw.data[f.half][f.offset].epoch := f.epoch;
            nw.data[f.half][f.offset].beat := f.beat;
            nw.poison[f.half][f.offset] := f.poison;
            nw.pending := false;
            if f.last then
              nw.valid[f.half] := true;
            endif;
          endif;
        else
          assert f.epoch = (w.epoch + 3) % 4 "fill beat from two OPENs back";
        endif;
      endif;
    endalias;
  endfor;

  -- prefetcher lane inputs, slice 1 through ST2
  credit_in[0] := strobe[0];
  credit_in[1] := station_strobe;

  -- scheduler pick, reading the counts of this cycle
  picked := false;
  undefine pick;
  if !job.active then
    for i : 1..CORES do
      if !picked & table[(served + i) % CORES].credit > 0 then
        picked := true;
        pick := (served + i) % CORES;
      endif;
    endfor;
  endif;

  -- per-core prefetcher tables
  for c : Core do
    next_table[c] := table[c];
    alias t : next_table[c] do
      if credit_in[c] & CREDIT_FIRST then
        t.credit := t.credit + 1;
      endif;
      if picked & pick = c & isundefined(lane_message[c].epoch) then
        t.credit := t.credit - 1;
        t.next := t.next + 1;
      endif;
      if !isundefined(lane_message[c].epoch) then
        assert lane_message[c].epoch = (table[c].epoch + 1) % 4 "OPEN out of sequence";
        t.epoch := lane_message[c].epoch;
        t.length := lane_message[c].length;
        t.next := 0;
        if holds_beats(1, t.length) then
          t.credit := 2;
        else
          t.credit := 1;
        endif;
      endif;
      if credit_in[c] & !CREDIT_FIRST then
        t.credit := t.credit + 1;
      endif;
      if picked & pick = c & !isundefined(lane_message[c].epoch) & !OPEN_OVER_PICK then
        t.credit := t.credit - 1;
        t.next := t.next + 1;
      endif;
      assert t.credit <= 2 "credit count above 2";
    endalias;
  endfor;

  -- staging head read and fill bus
  tail_free := staging[tail].state = FREE;
  undefine fill_in[0];
  undefine fill_in[1];
  if !isundefined(fill_out.epoch) then
    if fill_out.core = 0 then
      fill_in[0] := fill_out;
    endif;
  endif;
  fill_in[1] := station_fill;
  undefine station_fill;
  if !isundefined(fill_out.epoch) then
    if fill_out.core = 1 then
      station_fill := fill_out;
    endif;
  endif;
  fill_out := staging_read;
  undefine staging_read;
  if staging[head].state = FILLED then
    staging_read := staging[head].beat;
    staging[head].state := FREE;
    undefine staging[head].beat;
    head := (head + 1) % SLOTS;
  endif;

  -- packet buffer response
  if answer != SLOTS then
    staging[answer].state := FILLED;
    staging[answer].beat.poison := staging[answer].beat.offset = HALF_BEATS - 1;
  endif;

  -- request issue, one per cycle
  if job.active & tail_free then
    staging[tail].state := WAITING;
    staging[tail].beat.core := job.core;
    staging[tail].beat.half := job.half % 2;
    staging[tail].beat.offset := job.beat % HALF_BEATS;
    staging[tail].beat.last := job.beat = job.stop;
    staging[tail].beat.epoch := job.epoch;
    staging[tail].beat.beat := job.beat;
    undefine staging[tail].beat.poison;
    tail := (tail + 1) % SLOTS;
    if job.beat = job.stop then
      clear_job();
    else
      job.beat := job.beat + 1;
    endif;
  endif;

  -- An OPEN stops the job of its core after the request of this cycle.
  if job.active then
    if !isundefined(lane_message[job.core].epoch) then
      clear_job();
    endif;
  endif;

  if picked & (isundefined(lane_message[pick].epoch) | !OPEN_OVER_PICK) then
    first := table[pick].next * HALF_BEATS;
    stop := first + HALF_BEATS;
    if stop > table[pick].length then
      stop := table[pick].length;
    endif;
    assert first < stop "credit for a half without packet beats";
    job.active := true;
    job.core := pick;
    job.epoch := table[pick].epoch;
    job.half := table[pick].next;
    job.beat := first;
    job.stop := stop - 1;
    served := pick;
  endif;

  -- return lanes
  lane_message[0] := message[0];
  lane_message[1] := station_message;
  station_message := message[1];
  station_strobe := strobe[1];

  -- commit the slice and prefetcher tables
  for c : Core do
    window[c] := next_window[c];
    if isundefined(next_self[c]) then
      undefine self_valid[c];
    else
      self_valid[c] := next_self[c];
    endif;
    strobe[c] := next_strobe[c];
    message[c] := next_message[c];
    table[c] := next_table[c];
    if executes[c] then
      command[c].kind := IDLE;
      undefine command[c].length;
    endif;
    if command[c].kind = IDLE & present[c].kind != IDLE then
      command[c].kind := present[c].kind;
      if present[c].kind = OPEN then
        command[c].length := present[c].length;
      endif;
    endif;
  endfor;
endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "valid half holds its own beats"
  forall c : Core do
    window[c].open ->
    forall p : Physical do
      window[c].valid[p] -> half_correct(window[c], p)
    endforall
  endforall;

invariant "credits bounded by the halves left"
  forall c : Core do
    table[c].credit <= 2
  endforall;
