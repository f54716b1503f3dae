const
  ORDERS: 3;
  LANES: 2;
  SCANS: 2;
  QUERIES: 2;
  DOWN_DEPTH: 2;
  LINK_DEPTH: 2;
  ANSWER_DEPTH: 2;

  -- rule switches, true is the specified behaviour
  NODE_CLEARS_BOUND: true;
  REQUEUE_WAITS_FOR_ACCEPT: true;
  RELEASE_ON_LAST_HOLDER: true;
  MARKER_KEY_INFINITE: true;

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

  LinkKind: enum {L_ITEM, L_BOUND, L_END};
  LinkMessage: record
    kind: LinkKind;
    order: Order;
    scan: Scan;
  end;
  LinkChannel: record
    entry: array [0..LINK_DEPTH-1] of LinkMessage;
    count: 0..LINK_DEPTH;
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
    piped: boolean;
    pipe: Order;
  end;

  EntryState: enum {E_FREE, E_OPEN, E_RETIRED};
  QueryState: enum {Q_IDLE, Q_FLIGHT, Q_HELD, Q_RELEASED, Q_ANSWERED};
  EntryMask: array [Scan] of boolean;

var
  home: array [Order] of Home;
  moved: array [Order] of array [Scan] of boolean;
  live: array [Order] of boolean;

  down: array [Lane] of DownChannel;
  lane: array [Lane] of LaneState;
  link: array [Lane] of LinkChannel;
  bound: array [Lane] of Bound;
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
  requeued: array [Order] of array [Scan] of boolean;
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

procedure link_push(var c: LinkChannel; m: LinkMessage);
begin
  assert c.count < LINK_DEPTH "link overflow";
  c.entry[c.count] := m;
  c.count := c.count + 1;
end;

procedure link_pop(var c: LinkChannel);
begin
  for i: 0..LINK_DEPTH-2 do
    c.entry[i] := c.entry[i+1];
  endfor;
  undefine c.entry[LINK_DEPTH-1];
  c.count := c.count - 1;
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

-- merge keys

function key_known(l: Lane): boolean;
begin
  if link[l].count > 0 & link[l].entry[0].kind = L_ITEM then
    return true;
  endif;
  if link[l].count > 0 & link[l].entry[0].kind = L_END then
    return MARKER_KEY_INFINITE;
  endif;
  return bound[l].known;
end;

function key_infinite(l: Lane): boolean;
begin
  return MARKER_KEY_INFINITE & link[l].count > 0 & link[l].entry[0].kind = L_END;
end;

function key_value(l: Lane): Sequence;
begin
  if link[l].count > 0 & link[l].entry[0].kind = L_ITEM then
    return link[l].entry[0].order;
  endif;
  return bound[l].seq;
end;

function wins(l: Lane; other: Lane): boolean;
var s: Sequence;
begin
  s := link[l].entry[0].order;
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

-- start states: every placement of three orders over two lanes, each moved or not in each scan

ruleset placement: 0..2; m: 0..7 do
startstate "orders placed"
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
  for o: Order do
    live[o] := home[o] != LANES;
    cancelled[o] := false;
    for k: Scan do
      emitted[o][k] := false;
      requeued[o][k] := false;
    endfor;
  endfor;
  moved[1][1] := (m & 1) != 0;
  moved[2][1] := (m & 2) != 0;
  moved[3][1] := (m & 4) != 0;
  for o: Order do
    moved[o][2] := !moved[o][1];
  endfor;
  for o: Order do
    if home[o] = LANES then
      for k: Scan do
        moved[o][k] := false;
      endfor;
    endif;
  endfor;

  for l: Lane do
    undefine down[l].entry;
    down[l].count := 0;
    undefine link[l].entry;
    link[l].count := 0;
    lane[l].busy := false;
    undefine lane[l].scan;
    lane[l].next := 1;
    undefine lane[l].last;
    lane[l].piped := false;
    undefine lane[l].pipe;
    bound[l].known := false;
    undefine bound[l].seq;
  endfor;
  undefine up.entry;
  up.count := 0;

  accepted := 0;
  started := 0;
  completed := 0;
  in_flight := false;
  requeue_full := false;
  undefine requeue_item;
  last_requeued := 0;
  cancels_left := 1;

  for k: Scan do
    entry[k] := E_FREE;
  endfor;
  for q: Query do
    query[q] := Q_IDLE;
    undefine mask[q];
    undefine band[q];
    undefine holders[q];
    answered[q] := false;
  endfor;
  for s: Slot do
    undefine answer[s].entry;
    answer[s].count := 0;
  endfor;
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
  case D_CANCEL:
    if home[m.order] != l then
      error "cancel reached the wrong lane";
    endif;
    live[m.order] := false;
  endswitch;
end;

rule "lane reads slot"
  lane[l].busy & !lane[l].piped & lane[l].next <= lane[l].last
==>
var o: Order;
begin
  o := lane[l].next;
  while home[o] != l do
    o := o + 1;
  endwhile;
  lane[l].piped := true;
  lane[l].pipe := o;
  lane[l].next := o + 1;
end;

rule "lane pipeline exit"
  lane[l].piped & link[l].count < LINK_DEPTH
==>
var m: LinkMessage;
var o: Order;
begin
  o := lane[l].pipe;
  m.order := o;
  m.scan := lane[l].scan;
  if live[o] & moved[o][lane[l].scan] then
    m.kind := L_ITEM;
    emitted[o][lane[l].scan] := true;
  else
    m.kind := L_BOUND;
  endif;
  link_push(link[l], m);
  lane[l].piped := false;
  undefine lane[l].pipe;
end;

rule "lane end of pass"
  lane[l].busy & !lane[l].piped & lane[l].next > lane[l].last
  & link[l].count < LINK_DEPTH
==>
var m: LinkMessage;
begin
  m.kind := L_END;
  undefine m.order;
  m.scan := lane[l].scan;
  link_push(link[l], m);
  lane[l].busy := false;
  undefine lane[l].scan;
  lane[l].next := 1;
  undefine lane[l].last;
end;

-- merge node inputs

rule "node takes bound"
  link[l].count > 0 & link[l].entry[0].kind = L_BOUND
==>
begin
  bound[l].known := true;
  bound[l].seq := link[l].entry[0].order;
  link_pop(link[l]);
end;

rule "node pops order"
  link[l].count > 0 & link[l].entry[0].kind = L_ITEM
  & wins(l, 1 - l) & up.count = 0
==>
begin
  up_push(link[l].entry[0]);
  bound[l].known := true;
  bound[l].seq := link[l].entry[0].order;
  link_pop(link[l]);
end;

endruleset;

rule "node pops markers"
  link[0].count > 0 & link[0].entry[0].kind = L_END
  & link[1].count > 0 & link[1].entry[0].kind = L_END
  & up.count = 0
==>
begin
  if link[0].entry[0].scan != link[1].entry[0].scan then
    error "end markers of different scans met in the merge node";
  endif;
  up_push(link[0].entry[0]);
  link_pop(link[0]);
  link_pop(link[1]);
  if NODE_CLEARS_BOUND then
    for l: Lane do
      bound[l].known := false;
      undefine bound[l].seq;
    endfor;
  endif;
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
    if home[o] != LANES & moved[o][k] & !cancelled[o] & !requeued[o][k] & !(requeue_full & requeue_item.order = o) then
      error "moved live order missing from its scan";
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
  exists q: Query do query[q] = Q_RELEASED endexists;

cover "second reference accepted during the first scan"
  accepted = 2 & completed = 0 & started = 1;
