const
  DEPTH: 2;
  SCANS: 2;
  TOP: 2;
  MODULUS: 16;
  BASE: 14;

  -- rule switches, true is the specified behaviour
  KEY_IGNORES_BOUND_WITH_ITEM: true;
  LANE_CLEARS_BOUND_AT_END: true;
  SERIAL_COMPARE: true;
  MARKER_KEY_INFINITE: true;

type
  Side: 0..1;
  Code: 0..MODULUS-1;
  Level: 0..TOP+1;
  Scan: 1..SCANS;
  ScanCount: 0..SCANS;
  Count: 0..TOP+1;
  Choice: 0..4;

  Item: record
    marker: boolean;
    seq: Code;
    stalled: boolean;
    lane: Side;
    scan: Scan;
  end;

  Bound: record
    known: boolean;
    seq: Code;
  end;

  Link: record
    valid: boolean;
    item: Item;
    bound: Bound;
  end;

  Fifo: record
    entry: array [0..DEPTH-1] of Item;
    count: 0..DEPTH;
  end;

  KeyKind: enum {K_UNKNOWN, K_VALUE, K_INFINITE};
  Key: record
    kind: KeyKind;
    seq: Code;
  end;

  LaneState: record
    busy: boolean;
    scan: ScanCount;
    floor: Level;
    watermark: Bound;
  end;

var
  lane: array [Side] of LaneState;
  slice: array [Side] of Link;
  fifo: array [Side] of Fifo;
  out_valid: boolean;
  out_item: Item;
  out_bound: Bound;

  sent: array [Side] of array [Scan] of Count;
  lane_stalled: array [Side] of array [Scan] of boolean;
  out_scans: ScanCount;
  taken: array [Side] of Count;
  last_out: Bound;
  promise: Bound;

function code(v: Level): Code;
begin
  return (BASE + v) % MODULUS;
end;

-- a at or before b
function not_after(a: Code; b: Code): boolean;
begin
  if SERIAL_COMPARE then
    return (b + MODULUS - a) % MODULUS < MODULUS / 2;
  endif;
  return a <= b;
end;

function serial_not_after(a: Code; b: Code): boolean;
begin
  return (b + MODULUS - a) % MODULUS < MODULUS / 2;
end;

function key(s: Side): Key;
var k: Key;
begin
  if fifo[s].count > 0 then
    if fifo[s].entry[0].marker then
      k.kind := K_INFINITE;
      undefine k.seq;
    else
      k.kind := K_VALUE;
      k.seq := fifo[s].entry[0].seq;
    endif;
    return k;
  endif;
  if (KEY_IGNORES_BOUND_WITH_ITEM & slice[s].valid) | !slice[s].bound.known then
    k.kind := K_UNKNOWN;
    undefine k.seq;
    return k;
  endif;
  k.kind := K_VALUE;
  k.seq := slice[s].bound.seq;
  return k;
end;

function head_wins(s: Side; other: Key): boolean;
begin
  if fifo[s].count = 0 then
    return false;
  endif;
  if fifo[s].entry[0].marker then
    return false;
  endif;
  switch other.kind
  case K_INFINITE:
    return MARKER_KEY_INFINITE;
  case K_VALUE:
    return not_after(fifo[s].entry[0].seq, other.seq);
  else
    return false;
  endswitch;
end;

procedure fifo_pop(s: Side);
begin
  for i: 1..DEPTH-1 do
    fifo[s].entry[i-1] := fifo[s].entry[i];
  endfor;
  undefine fifo[s].entry[DEPTH-1];
  fifo[s].count := fifo[s].count - 1;
end;

procedure fifo_push(s: Side; it: Item);
begin
  assert fifo[s].count < DEPTH "input fifo overflow";
  fifo[s].entry[fifo[s].count] := it;
  fifo[s].count := fifo[s].count + 1;
end;

-- downstream consumer

procedure consume(it: Item);
var k: Scan;
begin
  if it.scan != out_scans + 1 then
    error "output item outside its scan";
  endif;
  k := it.scan;
  if it.marker then
    for s: Side do
      if taken[s] != sent[s][k] then
        error "item lost before the end marker";
      endif;
    endfor;
    if it.stalled != (lane_stalled[0][k] | lane_stalled[1][k]) then
      error "combined marker carries the wrong stall flag";
    endif;
    out_scans := out_scans + 1;
    for s: Side do
      taken[s] := 0;
      sent[s][k] := 0;
      lane_stalled[s][k] := false;
    endfor;
    last_out.known := false;
    undefine last_out.seq;
    promise.known := false;
    undefine promise.seq;
  else
    if last_out.known & !serial_not_after(last_out.seq, it.seq) then
      error "output out of sequence order";
    endif;
    if promise.known & !serial_not_after(promise.seq, it.seq) then
      error "output item below a bound already given";
    endif;
    if taken[it.lane] >= sent[it.lane][k] then
      error "item duplicated";
    endif;
    taken[it.lane] := taken[it.lane] + 1;
    last_out.known := true;
    last_out.seq := it.seq;
  endif;
end;

-- lane output for the next cycle, taken by the slice

procedure lane_step(s: Side; c: Choice);
var p: Link;
begin
  p.valid := false;
  undefine p.item;

  if !lane[s].busy then
    if c = 1 & lane[s].scan < SCANS & lane[s].scan = out_scans then
      lane[s].busy := true;
      lane[s].scan := lane[s].scan + 1;
      lane[s].floor := 0;
      lane[s].watermark.known := false;
      undefine lane[s].watermark.seq;
    endif;
  else
    switch c
    case 1:
      -- a slot left the pipeline without a moved order
      lane[s].watermark.known := true;
      lane[s].watermark.seq := code(lane[s].floor);
    case 2:
      if lane[s].floor <= TOP then
        lane[s].floor := lane[s].floor + 1;
      endif;
    case 3:
      if lane[s].floor <= TOP then
        p.valid := true;
        p.item.marker := false;
        p.item.seq := code(lane[s].floor);
        undefine p.item.stalled;
        p.item.lane := s;
        p.item.scan := lane[s].scan;
      endif;
    case 4:
      p.valid := true;
      p.item.marker := true;
      undefine p.item.seq;
      p.item.stalled := s = 0 & lane[s].scan = 1;
      undefine p.item.lane;
      p.item.scan := lane[s].scan;
    endswitch;
  endif;

  if p.valid then
    -- the lane watermark may run ahead of its output fifo
    p.bound.known := true;
    p.bound.seq := code(TOP + 1);
  elsif lane[s].busy | !LANE_CLEARS_BOUND_AT_END then
    p.bound := lane[s].watermark;
  else
    p.bound.known := false;
    undefine p.bound.seq;
  endif;
  slice[s] := p;

  if p.valid & p.item.marker then
    lane_stalled[s][p.item.scan] := p.item.stalled;
    lane[s].busy := false;
    undefine lane[s].floor;
    if LANE_CLEARS_BOUND_AT_END then
      lane[s].watermark.known := false;
      undefine lane[s].watermark.seq;
    endif;
  elsif p.valid then
    sent[s][p.item.scan] := sent[s][p.item.scan] + 1;
    lane[s].floor := lane[s].floor + 1;
    lane[s].watermark.known := true;
    lane[s].watermark.seq := p.item.seq;
  endif;
end;

function finished(): boolean;
begin
  return out_scans = SCANS & !out_valid
       & (forall s: Side do
            lane[s].scan = SCANS & !lane[s].busy & !slice[s].valid & fifo[s].count = 0
          endforall);
end;

startstate "reset"
begin
  for s: Side do
    lane[s].busy := false;
    lane[s].scan := 0;
    undefine lane[s].floor;
    lane[s].watermark.known := false;
    undefine lane[s].watermark.seq;
    slice[s].valid := false;
    undefine slice[s].item;
    slice[s].bound.known := false;
    undefine slice[s].bound.seq;
    undefine fifo[s].entry;
    fifo[s].count := 0;
    for k: Scan do
      sent[s][k] := 0;
      lane_stalled[s][k] := false;
    endfor;
    taken[s] := 0;
  endfor;
  out_valid := false;
  undefine out_item;
  out_bound.known := false;
  undefine out_bound.seq;
  out_scans := 0;
  last_out.known := false;
  undefine last_out.seq;
  promise.known := false;
  undefine promise.seq;
end;

ruleset choice_a: Choice; choice_b: Choice; ready: boolean do
rule "clock"
  !finished()
==>
var key_a: Key;
var key_b: Key;
var can_out: boolean;
var pop_a: boolean;
var pop_b: boolean;
var pop_markers: boolean;
var merged: Item;
var slice_ready: array [Side] of boolean;
var push: array [Side] of boolean;
var room: array [Side] of boolean;
var choice: array [Side] of Choice;
begin
  choice[0] := choice_a;
  choice[1] := choice_b;

  -- downstream sees the output link
  if !out_valid & out_bound.known then
    if !promise.known | serial_not_after(promise.seq, out_bound.seq) then
      promise := out_bound;
    endif;
  endif;
  if out_valid & ready then
    consume(out_item);
  endif;

  for s: Side do
    room[s] := fifo[s].count < DEPTH;
  endfor;

  -- compare, select and pop
  key_a := key(0);
  key_b := key(1);
  can_out := !out_valid | ready;
  pop_a := can_out & head_wins(0, key_b);
  pop_b := can_out & !pop_a & head_wins(1, key_a);
  pop_markers := can_out & key_a.kind = K_INFINITE & key_b.kind = K_INFINITE;

  if pop_a then
    out_item := fifo[0].entry[0];
    fifo_pop(0);
  elsif pop_b then
    out_item := fifo[1].entry[0];
    fifo_pop(1);
  elsif pop_markers then
    if fifo[0].entry[0].scan != fifo[1].entry[0].scan then
      error "end markers of different scans combined";
    endif;
    merged := fifo[0].entry[0];
    merged.stalled := fifo[0].entry[0].stalled | fifo[1].entry[0].stalled;
    out_item := merged;
    fifo_pop(0);
    fifo_pop(1);
  elsif can_out then
    undefine out_item;
  endif;
  out_valid := pop_a | pop_b | pop_markers | (out_valid & !ready);

  -- registered bound, unknown for +inf and unknown keys
  if key_a.kind = K_UNKNOWN | key_b.kind = K_UNKNOWN
     | (key_a.kind = K_INFINITE & key_b.kind = K_INFINITE) then
    out_bound.known := false;
    undefine out_bound.seq;
  elsif key_a.kind = K_INFINITE then
    out_bound.known := true;
    out_bound.seq := key_b.seq;
  elsif key_b.kind = K_INFINITE then
    out_bound.known := true;
    out_bound.seq := key_a.seq;
  else
    out_bound.known := true;
    if not_after(key_a.seq, key_b.seq) then
      out_bound.seq := key_a.seq;
    else
      out_bound.seq := key_b.seq;
    endif;
  endif;

  -- slices into the fifos, lanes into the slices
  for s: Side do
    push[s] := slice[s].valid & room[s];
    slice_ready[s] := !slice[s].valid | push[s];
  endfor;
  for s: Side do
    if push[s] then
      fifo_push(s, slice[s].item);
    endif;
  endfor;
  for s: Side do
    if slice_ready[s] then
      lane_step(s, choice[s]);
    endif;
  endfor;
end;
endruleset;

rule "finished"
  finished()
==>
begin
end;

-- properties

liveness "every scan reaches the output"
  finished();

cover "equal sequences on both inputs"
  fifo[0].count > 0 & fifo[1].count > 0
  & !fifo[0].entry[0].marker & !fifo[1].entry[0].marker
  & fifo[0].entry[0].seq = fifo[1].entry[0].seq;

cover "order popped against a bound"
  out_valid & !out_item.marker & fifo[1 - out_item.lane].count = 0;

cover "sequence window wrapped"
  out_valid & !out_item.marker & out_item.seq < BASE;

cover "both fifos full"
  fifo[0].count = DEPTH & fifo[1].count = DEPTH;
