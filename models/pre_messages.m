const
  ORDERS: 4;
  LANES: 2;
  SCANS: 2;
  QUERIES: 2;
  DOWN_DEPTH: 2;
  PIPE_DEPTH: 2;
  FIFO_DEPTH: 1;
  ANSWER_DEPTH: 2;
  HAZARD_QUERIES: true;

  -- rule switches, true is the specified behaviour
  LANE_CLEARS_WATERMARK: true;
  REQUEUE_WAITS_FOR_ACCEPT: true;
  RELEASE_ON_LAST_HOLDER: true;
  MARKER_KEY_INFINITE: true;
  DEFERS_AFTER_FIRST_MISS: true;
  WATERMARK_HOLDS_AT_DEFERRAL: true;
  MARKER_AFTER_TOKEN_EXIT: true;
  MARKER_AFTER_LAST_RECORD: true;
  PHASE_CHECKS_LIVE: true;
  PHASE_TAKES_PLACE: true;
  RETURNS_ONLY_TAKEN_PLACES: true;
  PHASE_WALKS_RING_ORDER: true;
  WALK_TAKES_BIT_AT_ISSUE: true;

type
  Order: 1..ORDERS;
  Sequence: 0..ORDERS;
  Lane: 0..LANES-1;
  Scan: 1..SCANS;
  ScanCount: 0..SCANS;
  Query: 1..QUERIES;
  Slot: 0..1;
  Home: 0..LANES;

  DownKind: enum {D_START, D_CANCEL};
  DownMessage: record
    kind: DownKind;
    scan: Scan;
    order: Order;
  end;
  DownChannel: record
    entry: array [0..DOWN_DEPTH-1] of DownMessage;
    count: 0..DOWN_DEPTH;
  end;

  ReadKind: enum {R_PASS, R_PHASE};
  Read: record
    kind: ReadKind;
    order: Order;
    placed: boolean;
  end;
  Pipeline: record
    entry: array [0..PIPE_DEPTH-1] of Read;
    count: 0..PIPE_DEPTH;
  end;

  LinkKind: enum {L_ITEM, L_END};
  LinkMessage: record
    kind: LinkKind;
    order: Order;
    scan: Scan;
  end;
  OutputFifo: record
    entry: array [0..FIFO_DEPTH-1] of LinkMessage;
    count: 0..FIFO_DEPTH;
  end;
  UpChannel: record
    entry: array [0..0] of LinkMessage;
    count: 0..1;
  end;

  Answer: record
    query: Query;
    held: boolean;
  end;
  AnswerChannel: record
    entry: array [0..ANSWER_DEPTH-1] of Answer;
    count: 0..ANSWER_DEPTH;
  end;

  Bound: record
    known: boolean;
    seq: Sequence;
  end;

  LaneState: record
    busy: boolean;
    scan: Scan;
    next: 1..ORDERS+1;
    last: Sequence;
    deferring: boolean;
    seen: boolean;
    places: 0..FIFO_DEPTH;
    watermark: Bound;
  end;

  EntryState: enum {E_FREE, E_OPEN, E_RETIRED};
  QueryState: enum {Q_IDLE, Q_FLIGHT, Q_HELD, Q_RELEASED, Q_ANSWERED};
  EntryMask: array [Scan] of boolean;

var
  home: array [Order] of Home;
  moved: array [Order] of array [Scan] of boolean;
  live: array [Order] of boolean;
  deferred: array [Order] of boolean;

  down: array [Lane] of DownChannel;
  lane: array [Lane] of LaneState;
  pipe: array [Lane] of Pipeline;
  fifo: array [Lane] of OutputFifo;
  up: UpChannel;

  accepted: ScanCount;
  started: ScanCount;
  completed: ScanCount;
  in_flight: boolean;
  requeue_full: boolean;
  requeue_item: LinkMessage;

  entry: array [Scan] of EntryState;
  query: array [Query] of QueryState;
  mask: array [Query] of EntryMask;
  answer: array [Slot] of AnswerChannel;

  cancels_left: 0..1;
  cancelled: array [Order] of boolean;
  emitted: array [Order] of array [Scan] of boolean;
  dropped: array [Order] of array [Scan] of boolean;
  requeued: array [Order] of array [Scan] of boolean;
  last_merged: Sequence;
  last_requeued: Sequence;
  band: array [Query] of EntryMask;
  holders: array [Query] of EntryMask;
  answered: array [Query] of boolean;

-- channel helpers

procedure down_push(var c: DownChannel; m: DownMessage);
begin
  assert c.count < DOWN_DEPTH "down channel overflow";
  c.entry[c.count] := m;
  c.count := c.count + 1;
end;

procedure down_pop(var c: DownChannel);
begin
  for i: 0..DOWN_DEPTH-2 do
    c.entry[i] := c.entry[i+1];
  endfor;
  undefine c.entry[DOWN_DEPTH-1];
  c.count := c.count - 1;
end;

procedure pipe_push(l: Lane; kind: ReadKind; o: Order; placed: boolean);
begin
  assert pipe[l].count < PIPE_DEPTH "pricing pipeline overflow";
  pipe[l].entry[pipe[l].count].kind := kind;
  pipe[l].entry[pipe[l].count].order := o;
  pipe[l].entry[pipe[l].count].placed := placed;
  pipe[l].count := pipe[l].count + 1;
end;

procedure pipe_pop(l: Lane);
begin
  for i: 0..PIPE_DEPTH-2 do
    pipe[l].entry[i] := pipe[l].entry[i+1];
  endfor;
  undefine pipe[l].entry[PIPE_DEPTH-1];
  pipe[l].count := pipe[l].count - 1;
end;

procedure fifo_push(l: Lane; m: LinkMessage);
begin
  assert fifo[l].count < FIFO_DEPTH "lane output FIFO overflow";
  fifo[l].entry[fifo[l].count] := m;
  fifo[l].count := fifo[l].count + 1;
end;

procedure fifo_pop(l: Lane);
var i: 0..FIFO_DEPTH;
begin
  i := 1;
  while i < FIFO_DEPTH do
    fifo[l].entry[i-1] := fifo[l].entry[i];
    i := i + 1;
  endwhile;
  undefine fifo[l].entry[FIFO_DEPTH-1];
  fifo[l].count := fifo[l].count - 1;
end;

procedure up_push(m: LinkMessage);
begin
  assert up.count = 0 "up channel overflow";
  up.entry[up.count] := m;
  up.count := up.count + 1;
end;

procedure up_pop();
begin
  undefine up.entry[0];
  up.count := 0;
end;

procedure answer_push(s: Slot; q: Query; held: boolean);
var a: Answer;
begin
  assert answer[s].count < ANSWER_DEPTH "answer channel overflow";
  a.query := q;
  a.held := held;
  answer[s].entry[answer[s].count] := a;
  answer[s].count := answer[s].count + 1;
end;

procedure answer_pop(s: Slot);
begin
  for i: 0..ANSWER_DEPTH-2 do
    answer[s].entry[i] := answer[s].entry[i+1];
  endfor;
  undefine answer[s].entry[ANSWER_DEPTH-1];
  answer[s].count := answer[s].count - 1;
end;

-- lane helpers

procedure take_place(l: Lane);
begin
  assert lane[l].places > 0 "place taken from an empty count";
  lane[l].places := lane[l].places - 1;
end;

procedure return_place(l: Lane);
begin
  if lane[l].places = FIFO_DEPTH then
    error "place returned to a full count";
  endif;
  lane[l].places := lane[l].places + 1;
end;

function pass_reads_in_pipe(l: Lane): boolean;
begin
  return exists i: 0..PIPE_DEPTH-1 do
           i < pipe[l].count & pipe[l].entry[i].kind = R_PASS
         endexists;
end;

-- the end token follows the last read and takes no place, so the main pass
-- has ended once its last read has left the pipeline
function last_read_issued(l: Lane): boolean;
begin
  return lane[l].busy & lane[l].next > lane[l].last;
end;

function main_pass_ended(l: Lane): boolean;
begin
  return last_read_issued(l) & !pass_reads_in_pipe(l);
end;

-- the walk takes deferred slots in ring order from the pass start; the
-- switch cleared walks physical slots from 0, and every ring has wrapped
-- before its last order
function walk_rank(o: Order): 0..ORDERS;
begin
  if PHASE_WALKS_RING_ORDER then
    return o;
  endif;
  return o % ORDERS;
end;

function next_deferred(l: Lane): 0..ORDERS;
var found: 0..ORDERS;
begin
  found := 0;
  for o: Order do
    if home[o] = l & deferred[o] then
      if found = 0 then
        found := o;
      elsif walk_rank(o) < walk_rank(found) then
        found := o;
      endif;
    endif;
  endfor;
  return found;
end;

procedure follow(l: Lane; o: Order);
begin
  lane[l].watermark.known := true;
  lane[l].watermark.seq := o;
end;

-- the lane has sent its end marker for scan k
function pass_over(l: Lane; k: Scan): boolean;
begin
  return in_flight & k = started & !lane[l].busy
       & !(exists i: 0..DOWN_DEPTH-1 do
             i < down[l].count & down[l].entry[i].kind = D_START
           endexists);
end;

procedure send(l: Lane; o: Order);
var m: LinkMessage;
begin
  if !live[o] then
    error "record sent after its cancel reached the lane";
  endif;
  if emitted[o][lane[l].scan] then
    error "order sent twice in one scan";
  endif;
  m.kind := L_ITEM;
  m.order := o;
  m.scan := lane[l].scan;
  fifo_push(l, m);
  emitted[o][lane[l].scan] := true;
end;

-- merge keys

function key_known(l: Lane): boolean;
begin
  if fifo[l].count > 0 & fifo[l].entry[0].kind = L_ITEM then
    return true;
  endif;
  if fifo[l].count > 0 & fifo[l].entry[0].kind = L_END then
    return MARKER_KEY_INFINITE;
  endif;
  return lane[l].watermark.known;
end;

function key_infinite(l: Lane): boolean;
begin
  return MARKER_KEY_INFINITE & fifo[l].count > 0 & fifo[l].entry[0].kind = L_END;
end;

function key_value(l: Lane): Sequence;
begin
  if fifo[l].count > 0 & fifo[l].entry[0].kind = L_ITEM then
    return fifo[l].entry[0].order;
  endif;
  return lane[l].watermark.seq;
end;

function wins(l: Lane; other: Lane): boolean;
var s: Sequence;
begin
  s := fifo[l].entry[0].order;
  if !key_known(other) then
    return false;
  endif;
  if key_infinite(other) then
    return true;
  endif;
  if l = 0 then
    return s <= key_value(other);
  endif;
  return s < key_value(other);
end;

-- hazard retirement

procedure retire(k: Scan);
begin
  entry[k] := E_RETIRED;
  for q: Query do
    if query[q] = Q_HELD then
      mask[q][k] := false;
      if !RELEASE_ON_LAST_HOLDER & holders[q][k] then
        for j: Scan do
          mask[q][j] := false;
        endfor;
      endif;
      if forall j: Scan do !mask[q][j] endforall then
        query[q] := Q_RELEASED;
        answer_push(1, q, true);
        for j: Scan do
          assert !holders[q][j] | entry[j] = E_RETIRED "held query released before its entry retired";
        endfor;
      endif;
    endif;
  endfor;
end;

function all_done(): boolean;
begin
  return completed = SCANS
       & (forall q: Query do answered[q] endforall)
       & (forall l: Lane do down[l].count = 0 endforall);
end;

procedure place(moves: 0..255);
begin
  for o: Order do
    live[o] := home[o] != LANES;
    deferred[o] := false;
    cancelled[o] := false;
    for k: Scan do
      moved[o][k] := home[o] != LANES & (moves & (1 << (4 * (k - 1) + o - 1))) != 0;
      emitted[o][k] := false;
      dropped[o][k] := false;
      requeued[o][k] := false;
    endfor;
  endfor;
end;

procedure reset_units(queries: boolean);
begin
  for l: Lane do
    undefine down[l].entry;
    down[l].count := 0;
    undefine pipe[l].entry;
    pipe[l].count := 0;
    undefine fifo[l].entry;
    fifo[l].count := 0;
    lane[l].busy := false;
    undefine lane[l].scan;
    undefine lane[l].next;
    undefine lane[l].last;
    undefine lane[l].deferring;
    undefine lane[l].seen;
    lane[l].places := FIFO_DEPTH;
    lane[l].watermark.known := false;
    undefine lane[l].watermark.seq;
  endfor;
  undefine up.entry;
  up.count := 0;

  accepted := 0;
  started := 0;
  completed := 0;
  in_flight := false;
  requeue_full := false;
  undefine requeue_item;
  last_merged := 0;
  last_requeued := 0;
  cancels_left := 1;

  for k: Scan do
    entry[k] := E_FREE;
  endfor;
  for q: Query do
    undefine mask[q];
    undefine band[q];
    undefine holders[q];
    if queries then
      query[q] := Q_IDLE;
      answered[q] := false;
    else
      query[q] := Q_ANSWERED;
      answered[q] := true;
    endif;
  endfor;
  for s: Slot do
    undefine answer[s].entry;
    answer[s].count := 0;
  endfor;
end;

-- start states: three orders over two lanes in three ways, each moved in
-- exactly one scan, with the hazard queries, and four orders over two lanes
-- in every way and with every pair of moved patterns, without them

ruleset placement: 0..2; m: 0..7 do
startstate "three orders placed"
begin
  switch placement
  case 0:
    home[1] := 0;
    home[2] := 1;
    home[3] := 0;
  case 1:
    home[1] := 1;
    home[2] := 1;
    home[3] := 1;
  case 2:
    home[1] := 1;
    home[2] := 0;
    home[3] := 1;
  endswitch;
  home[4] := LANES;
  place(m | ((7 - m) << 4));
  reset_units(HAZARD_QUERIES);
end;
endruleset;

ruleset placement: 0..15; first: 0..15; second: 0..15 do
startstate "four orders placed"
begin
  for o: Order do
    home[o] := (placement >> (o - 1)) & 1;
  endfor;
  place(first | (second << 4));
  reset_units(false);
end;
endruleset;

-- reference intake

rule "accept reference"
  accepted < SCANS
==>
begin
  accepted := accepted + 1;
  entry[accepted] := E_OPEN;
end;

rule "start scan"
  started < accepted & !in_flight
  & (forall l: Lane do down[l].count < DOWN_DEPTH endforall)
==>
var m: DownMessage;
begin
  started := started + 1;
  in_flight := true;
  m.kind := D_START;
  m.scan := started;
  undefine m.order;
  for l: Lane do
    down_push(down[l], m);
  endfor;
  last_requeued := 0;
end;

-- cancel on the order path

ruleset o: Order do
rule "send cancel"
  cancels_left > 0 & home[o] != LANES & !cancelled[o]
  & down[home[o]].count < DOWN_DEPTH
==>
var m: DownMessage;
begin
  cancels_left := 0;
  cancelled[o] := true;
  m.kind := D_CANCEL;
  undefine m.scan;
  m.order := o;
  down_push(down[home[o]], m);
end;
endruleset;

-- lanes

ruleset l: Lane do

rule "lane takes down message"
  down[l].count > 0
==>
var m: DownMessage;
begin
  m := down[l].entry[0];
  down_pop(down[l]);
  switch m.kind
  case D_START:
    if lane[l].busy then
      error "scan start reached a lane during its pass";
    endif;
    lane[l].busy := true;
    lane[l].scan := m.scan;
    lane[l].next := 1;
    lane[l].last := 0;
    for o: Order do
      if home[o] = l & live[o] then
        lane[l].last := o;
      endif;
    endfor;
    lane[l].deferring := false;
    lane[l].seen := false;
  case D_CANCEL:
    if home[m.order] != l then
      error "cancel reached the wrong lane";
    endif;
    live[m.order] := false;
    -- the cancel is in time for every scan whose pass has not yet passed the record
    for k: Scan do
      if k > completed & !emitted[m.order][k] & !pass_over(l, k) then
        dropped[m.order][k] := true;
      endif;
    endfor;
  endswitch;
end;

-- main pass, never waits for the output FIFO
rule "lane reads slot"
  lane[l].busy & lane[l].next <= lane[l].last & pipe[l].count < PIPE_DEPTH
==>
var o: Order;
var placed: boolean;
begin
  o := lane[l].next;
  while home[o] != l do
    o := o + 1;
  endwhile;
  placed := lane[l].places > 0 & (!lane[l].deferring | !DEFERS_AFTER_FIRST_MISS);
  if placed then
    take_place(l);
  else
    lane[l].deferring := true;
  endif;
  pipe_push(l, R_PASS, o, placed);
  lane[l].next := o + 1;
end;

-- deferred phase, one place a read
rule "lane reads deferred slot"
  main_pass_ended(l) & next_deferred(l) != 0 & pipe[l].count < PIPE_DEPTH
  & (lane[l].places > 0 | !PHASE_TAKES_PLACE)
==>
var o: Order;
begin
  o := next_deferred(l);
  if WALK_TAKES_BIT_AT_ISSUE then
    deferred[o] := false;
  endif;
  if PHASE_TAKES_PLACE then
    take_place(l);
  endif;
  pipe_push(l, R_PHASE, o, PHASE_TAKES_PLACE);
end;

-- the marker takes its place when it is pushed
rule "lane pushes end marker"
  lane[l].places > 0
  & ((main_pass_ended(l) & next_deferred(l) = 0
      & (pipe[l].count = 0 | !MARKER_AFTER_LAST_RECORD))
     | (!MARKER_AFTER_TOKEN_EXIT & last_read_issued(l) & !lane[l].deferring))
==>
var m: LinkMessage;
begin
  for o: Order do
    if home[o] = l & deferred[o] then
      error "deferred record left behind by the end marker";
    endif;
  endfor;
  take_place(l);
  m.kind := L_END;
  undefine m.order;
  m.scan := lane[l].scan;
  fifo_push(l, m);
  lane[l].busy := false;
  undefine lane[l].scan;
  undefine lane[l].next;
  undefine lane[l].last;
  undefine lane[l].deferring;
  undefine lane[l].seen;
  if LANE_CLEARS_WATERMARK then
    lane[l].watermark.known := false;
    undefine lane[l].watermark.seq;
  endif;
end;

rule "lane pipeline exit"
  pipe[l].count > 0
==>
var r: Read;
var k: Scan;
begin
  r := pipe[l].entry[0];
  pipe_pop(l);
  if !lane[l].busy then
    error "pipeline exit after the lane's end marker";
  endif;
  k := lane[l].scan;
  switch r.kind
  case R_PASS:
    if live[r.order] & moved[r.order][k] & r.placed then
      send(l, r.order);
      follow(l, r.order);
    elsif live[r.order] & moved[r.order][k] then
      if !lane[l].watermark.known then
        error "record deferred while the watermark is unknown";
      endif;
      deferred[r.order] := true;
      if !lane[l].seen | !WATERMARK_HOLDS_AT_DEFERRAL then
        follow(l, r.order);
      endif;
      lane[l].seen := true;
    else
      if r.placed | !RETURNS_ONLY_TAKEN_PLACES then
        return_place(l);
      endif;
      if r.placed | !lane[l].seen | !WATERMARK_HOLDS_AT_DEFERRAL then
        follow(l, r.order);
      endif;
    endif;
  case R_PHASE:
    deferred[r.order] := false;
    if live[r.order] | !PHASE_CHECKS_LIVE then
      send(l, r.order);
    elsif r.placed then
      return_place(l);
    endif;
    follow(l, r.order);
  endswitch;
end;

-- merge node inputs

rule "node pops order"
  fifo[l].count > 0 & fifo[l].entry[0].kind = L_ITEM
  & wins(l, 1 - l) & up.count = 0
==>
begin
  if fifo[l].entry[0].order <= last_merged then
    error "merge output out of sequence order";
  endif;
  last_merged := fifo[l].entry[0].order;
  up_push(fifo[l].entry[0]);
  fifo_pop(l);
  return_place(l);
end;

endruleset;

rule "node pops markers"
  fifo[0].count > 0 & fifo[0].entry[0].kind = L_END
  & fifo[1].count > 0 & fifo[1].entry[0].kind = L_END
  & up.count = 0
==>
begin
  if fifo[0].entry[0].scan != fifo[1].entry[0].scan then
    error "end markers of different scans met in the merge node";
  endif;
  up_push(fifo[0].entry[0]);
  fifo_pop(0);
  fifo_pop(1);
  return_place(0);
  return_place(1);
  last_merged := 0;
end;

-- requeue unit

rule "requeue takes item"
  up.count > 0 & up.entry[0].kind = L_ITEM & !requeue_full
==>
begin
  if !in_flight | up.entry[0].scan != started then
    error "requeue item outside its scan";
  endif;
  requeue_full := true;
  requeue_item := up.entry[0];
  up_pop();
end;

rule "requeue accepted"
  requeue_full
==>
var o: Order;
var k: Scan;
begin
  o := requeue_item.order;
  k := requeue_item.scan;
  if requeued[o][k] then
    error "order requeued twice in one scan";
  endif;
  if o <= last_requeued then
    error "requeue out of sequence order";
  endif;
  if !moved[o][k] then
    error "unmoved order requeued";
  endif;
  requeued[o][k] := true;
  last_requeued := o;
  requeue_full := false;
  undefine requeue_item;
end;

rule "requeue takes end marker"
  up.count > 0 & up.entry[0].kind = L_END
  & (!requeue_full | !REQUEUE_WAITS_FOR_ACCEPT)
==>
var k: Scan;
begin
  k := up.entry[0].scan;
  if !in_flight | k != started then
    error "end marker outside its scan";
  endif;
  up_pop();
  for o: Order do
    if emitted[o][k] != requeued[o][k] & !(requeue_full & requeue_item.order = o) then
      error "moved order lost before the end of its scan";
    endif;
    if home[o] != LANES & moved[o][k] & !emitted[o][k] & !dropped[o][k] then
      error "moved order neither sent nor dropped by its cancel";
    endif;
  endfor;
  in_flight := false;
  completed := completed + 1;
  retire(k);

  -- forget the scan's own history
  for o: Order do
    if !(requeue_full & requeue_item.order = o) then
      emitted[o][k] := false;
      requeued[o][k] := false;
      moved[o][k] := false;
    endif;
    dropped[o][k] := false;
  endfor;
  last_requeued := 0;
end;

-- hazard queries

ruleset q: Query; b: 0..3 do
rule "accept query"
  query[q] = Q_IDLE
==>
begin
  band[q][1] := (b & 1) != 0;
  band[q][2] := (b & 2) != 0;
  for k: Scan do
    holders[q][k] := band[q][k] & entry[k] = E_OPEN;
    mask[q][k] := holders[q][k];
  endfor;
  query[q] := Q_FLIGHT;
end;
endruleset;
ruleset q: Query do
rule "store query"
  query[q] = Q_FLIGHT & answer[0].count < ANSWER_DEPTH
==>
begin
  for k: Scan do
    mask[q][k] := mask[q][k] & entry[k] = E_OPEN;
  endfor;
  if forall k: Scan do !mask[q][k] endforall then
    query[q] := Q_ANSWERED;
    undefine mask[q];
    answer_push(0, q, false);
  else
    query[q] := Q_HELD;
  endif;
end;
endruleset;

ruleset s: Slot do
rule "match engine takes answer"
  answer[s].count > 0
==>
var a: Answer;
begin
  a := answer[s].entry[0];
  answer_pop(s);
  if answered[a.query] | query[a.query] = Q_IDLE then
    error "answer for a query that is not waiting";
  endif;
  if a.held != (s = 1) then
    error "held flag does not match the answer slot";
  endif;
  for k: Scan do
    if holders[a.query][k] & entry[k] != E_RETIRED then
      error "query answered while an entry holding it is open";
    endif;
    if holders[a.query][k] & (exists o: Order do emitted[o][k] & !requeued[o][k] endexists) then
      error "query answered before its scan's requeue was accepted";
    endif;
  endfor;
  if s = 1 & (forall k: Scan do !holders[a.query][k] endforall) then
    error "query outside every open band was held";
  endif;
  answered[a.query] := true;
  query[a.query] := Q_ANSWERED;
  undefine mask[a.query];
  undefine band[a.query];
  undefine holders[a.query];
end;
endruleset;

rule "finished"
  all_done()
==>
begin
end;

-- properties

invariant "one scan in flight"
  started <= completed + 1;

invariant "entries retire in order"
  forall k: Scan do
    entry[k] = E_RETIRED -> k <= completed
  endforall;

cover "order cancelled while in flight"
  exists o: Order do
    exists k: Scan do
      cancelled[o] & requeued[o][k]
    endexists
  endexists;

cover "empty lane beside a busy one"
  completed = SCANS & (home[1] = 1 & home[2] = 1 & home[3] = 1);

cover "query released on slot 1"
  !HAZARD_QUERIES
  | exists q: Query do query[q] = Q_RELEASED endexists;

cover "second reference accepted during the first scan"
  accepted = 2 & completed = 0 & started = 1;

cover "record deferred"
  exists o: Order do deferred[o] endexists;

cover "deferred record cancelled"
  exists o: Order do deferred[o] & !live[o] endexists;
