`timescale 1ns/1ps

package pre_model_pkg;

  localparam int NP = pre_pkg::PARTS;
  localparam int NL = pre_pkg::LANES;
  localparam int SLOTS = 256;

  // port formats
  typedef struct packed {
    logic [1:0] op;
    logic [2:0] part;
    logic [2:0] lane;
    logic [127:0] payload;
  } ord_t;

  typedef struct packed {
    logic [23:0] tag;
    logic [7:0] instrument;
    logic [31:0] old_bid;
    logic [31:0] old_ask;
    logic [31:0] new_bid;
    logic [31:0] new_ask;
  } ref_t;

  typedef struct packed {
    logic [2:0] reserved;
    logic side;
    logic [1:0] peg;
    logic [7:0] instrument;
    logic [15:0] offset;
    logic [31:0] limit;
    logic [31:0] seq;
    logic [31:0] handle;
  } record_t;

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_CANCEL = 2'd1;
  localparam logic [1:0] OP_MOVE = 2'd2;
  localparam logic [1:0] OP_ILLEGAL = 2'd3;

  // expected requeue stream, one entry per moved order of a scan
  typedef struct packed {
    int unsigned handle;
    logic [31:0] seq;
    logic [31:0] old_price;
    logic [31:0] price;
    logic [31:0] key;
    int unsigned scan;
    int inserted;
    logic [2:0] part;
    logic [2:0] lane;
    logic [7:0] slot;
    bit optional;
    bit forbidden;
  } expect_t;

  typedef struct packed {
    int unsigned handle;
    logic [2:0] part;
    logic [2:0] lane;
    logic [7:0] slot;
    logic [1:0] mask;
    bit optional;
  } parity_event_t;

  typedef struct packed {
    logic [3:0] reason;
    logic [1:0] op;
    logic [2:0] part;
    logic [2:0] lane;
  } reject_event_t;

  typedef struct {
    logic [23:0] tag;
    logic [7:0] instrument;
    logic [31:0] low;
    logic [31:0] high;
    int accepted;
    int moved;
    int corrupted;
    int last_item;
    bit retired;
    int retired_at;
  } scan_t;

  // query kinds: 0 never held, 1 held, 2 either
  typedef struct {
    logic [7:0] id;
    logic [7:0] instrument;
    logic [31:0] price;
    int accepted;
    int kind;
    int holder;
    bit answered;
    int answered_at;
    int slot;
  } query_t;

  // lanes
  bit live [NP][NL][SLOTS];
  logic [63:0] bank0 [NP][NL][SLOTS];
  logic [63:0] bank1 [NP][NL][SLOTS];
  bit written [NP][NL][SLOTS];
  int unsigned owner [NP][NL][SLOTS];
  logic [31:0] ring_seq [NP][NL][SLOTS];
  logic [7:0] tail [NP][NL];
  bit wrapped [NP][NL];
  int occupancy [NP][NL];
  int unsigned where [int unsigned];

  // registers
  logic [16:0] max_offset = 17'h08000;
  logic [16:0] offset_bound = '0;
  logic [16:0] offset_bound_before = '0;
  int offset_bound_changed = -1000;
  logic [31:0] next_stamp = '0;
  bit stamp_write_pending = '0;
  logic [31:0] stamp_write_value = '0;
  bit stamp_write_grace = '0;
  logic [31:0] reject_count = '0;
  reject_event_t reject_events[$];
  logic [31:0] parity_low = '0;
  logic [31:0] parity_high = '0;
  parity_event_t parity_events[$];
  logic [31:0] requeue_count = '0;
  logic [31:0] seq_high = '0;

  // scans, requeue stream and queries
  scan_t scans[$];
  int scan_base = '0;
  expect_t expected[$];
  query_t queries[$];
  int dropped_optional = '0;

  // answered queries, kept while a scan accepted before them is open
  query_t answered[$];
  int oldest_open = '0;

  // acceptance cycle of every INSERT that passed the top's checks, by handle
  int inserted_at [int unsigned];

  // An INSERT whose offset check may see either of two MAX_OFFSET values. The bench arms
  // offset_either before it, and decides the outcome later from the rejection registers.
  bit offset_either = '0;
  logic [16:0] max_offset_other = '0;
  bit open_insert = '0;
  ord_t open_op;
  int open_cycle = '0;
  int open_slot = '0;

  string errors[$];

  function automatic void fail(string message);
    errors.push_back(message);
  endfunction

  // record image
  function automatic logic [127:0] record_image(record_t record);
    logic [125:0] data;
    logic [63:0] word0;
    logic [63:0] word1;
    data = record;
    word0 = {^data[62:0], data[62:0]};
    word1 = {^data[125:63], data[125:63]};
    return {word1, word0};
  endfunction

  function automatic record_t image_record(logic [127:0] image);
    return record_t'({image[126:64], image[62:0]});
  endfunction

  function automatic logic [16:0] magnitude(logic [15:0] offset);
    if (offset[15])
      return 17'(~{1'b1, offset} + 17'd1);
    return {1'b0, offset};
  endfunction

  function automatic bit precedes(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  // pricing
  function automatic logic [31:0] price(record_t record, logic [31:0] bid, logic [31:0] ask);
    logic [33:0] sum;
    logic [31:0] reference;
    logic signed [35:0] unclamped;
    logic [31:0] saturated;
    sum = {2'b00, bid} + {2'b00, ask};
    case (record.peg)
      2'd0: reference = record.side ? ask : bid;
      2'd2: reference = record.side ? bid : ask;
      default: reference = record.side ? 32'((sum + 34'd1) >> 1) : 32'(sum >> 1);
    endcase
    unclamped = $signed({4'b0000, reference}) + $signed({{20{record.offset[15]}}, record.offset});
    if (unclamped < 0)
      saturated = 32'd0;
    else if (unclamped > $signed(36'h0FFFFFFFF))
      saturated = 32'hFFFFFFFF;
    else
      saturated = unclamped[31:0];
    if (record.side)
      return (saturated > record.limit) ? saturated : record.limit;
    return (saturated < record.limit) ? saturated : record.limit;
  endfunction

  function automatic bit band_holds(logic [31:0] low, logic [31:0] high, logic [31:0] query, logic [16:0] width);
    logic signed [34:0] plus;
    logic signed [34:0] minus;
    plus = $signed({3'b000, query}) + $signed({18'd0, width});
    minus = $signed({3'b000, query}) - $signed({18'd0, width});
    return plus >= $signed({3'b000, low}) && minus <= $signed({3'b000, high});
  endfunction

  function automatic logic [31:0] min4(logic [31:0] a, logic [31:0] b, logic [31:0] c, logic [31:0] d);
    logic [31:0] m;
    m = a;
    if (b < m) m = b;
    if (c < m) m = c;
    if (d < m) m = d;
    return m;
  endfunction

  function automatic logic [31:0] max4(logic [31:0] a, logic [31:0] b, logic [31:0] c, logic [31:0] d);
    logic [31:0] m;
    m = a;
    if (b > m) m = b;
    if (c > m) m = c;
    if (d > m) m = d;
    return m;
  endfunction

  // lane mirror helpers
  function automatic int unsigned location(int part, int lane, int slot);
    return part * 4096 + lane * 256 + slot;
  endfunction

  function automatic void advance_tail(int part, int lane);
    if (tail[part][lane] == 8'd255)
      wrapped[part][lane] = 1'b1;
    tail[part][lane] = tail[part][lane] + 8'd1;
  endfunction

  // first dead slot after the tail in ring order, -1 when the lane is full
  function automatic int first_free(int part, int lane);
    int slot;
    for (int step = 0; step < SLOTS; step++) begin
      slot = (tail[part][lane] + step) % SLOTS;
      if (!live[part][lane][slot])
        return slot;
    end
    return -1;
  endfunction

  // position of a slot in ring order, the oldest written slot first
  function automatic int ring_position(int part, int lane, int slot);
    if (!wrapped[part][lane])
      return slot;
    return (slot - tail[part][lane] + SLOTS) % SLOTS;
  endfunction

  function automatic void note_sequence(logic [31:0] seq);
    if (precedes(seq_high, seq))
      seq_high = seq;
  endfunction

  // cancel after a reference: the scan may or may not requeue the order
  function automatic void release_order(int unsigned handle);
    foreach (expected[i])
      if (expected[i].handle == handle)
        expected[i].optional = 1'b1;
    foreach (parity_events[i])
      if (parity_events[i].handle == handle && !parity_events[i].optional) begin
        parity_events[i].optional = 1'b1;
        parity_low = parity_low - 1;
      end
  endfunction

  // a cancel after a reference that reaches its lane only after the deciding read
  function automatic void require(int unsigned handle);
    foreach (expected[i])
      if (expected[i].handle == handle)
        expected[i].optional = 1'b0;
  endfunction

  function automatic void forbid(int unsigned handle);
    foreach (expected[i])
      if (expected[i].handle == handle)
        expected[i].forbidden = 1'b1;
  endfunction

  function automatic void count_parity(int unsigned handle, int part, int lane, int slot, logic [1:0] mask);
    parity_event_t event_record;
    event_record.handle = handle;
    event_record.part = 3'(part);
    event_record.lane = 3'(lane);
    event_record.slot = 8'(slot);
    event_record.mask = mask;
    event_record.optional = 1'b0;
    parity_events.push_back(event_record);
    if (parity_low != 32'hFFFFFFFF)
      parity_low = parity_low + 1;
    if (parity_high != 32'hFFFFFFFF)
      parity_high = parity_high + 1;
  endfunction

  function automatic void count_reject(logic [3:0] reason, ord_t op);
    reject_event_t event_record;
    event_record.reason = reason;
    event_record.op = op.op;
    event_record.part = op.part;
    event_record.lane = op.lane;
    reject_events.push_back(event_record);
    if (reject_count != 32'hFFFFFFFF)
      reject_count = reject_count + 1;
  endfunction

  // an INSERT past the top's checks: raises W, then the lane takes it or rejects it
  function automatic int place_insert(ord_t op, int cycle);
    record_t record;
    logic [16:0] size;
    int part;
    int lane;
    int slot;
    part = op.part;
    lane = op.lane;
    record = image_record(op.payload);
    size = magnitude(record.offset);
    if (size > offset_bound) begin
      offset_bound_before = offset_bound;
      offset_bound = size;
      offset_bound_changed = cycle;
    end
    inserted_at[record.handle] = cycle;
    slot = tail[part][lane];
    if (live[part][lane][slot]) begin
      count_reject(4'd7, op);
      return 7;
    end
    bank0[part][lane][slot] = op.payload[63:0];
    bank1[part][lane][slot] = op.payload[127:64];
    written[part][lane][slot] = 1'b1;
    live[part][lane][slot] = 1'b1;
    owner[part][lane][slot] = record.handle;
    ring_seq[part][lane][slot] = record.seq;
    where[record.handle] = location(part, lane, slot);
    occupancy[part][lane]++;
    note_sequence(record.seq);
    advance_tail(part, lane);
    return 0;
  endfunction

  // the open INSERT's outcome, as the registers show it; the lane must not have taken
  // another op since
  function automatic void decide_open_insert(bit rejected);
    record_t record;
    if (!open_insert)
      return;
    open_insert = 1'b0;
    if (rejected) begin
      count_reject(4'd6, open_op);
      return;
    end
    record = image_record(open_op.payload);
    if (tail[open_op.part][open_op.lane] != 8'(open_slot))
      fail($sformatf("lane %0d of partition %0d took an op while the offset check of handle %08x was open",
                     open_op.lane, open_op.part, record.handle));
    if (place_insert(open_op, open_cycle) == 0)
      require(record.handle);
  endfunction

  // order op accepted on ord_ in cycle; returns the reject code, 0 when taken
  function automatic int apply_op(ord_t op, int cycle);
    record_t record;
    logic [16:0] size;
    int part;
    int lane;
    int slot;
    int source;
    int destination;
    logic [127:0] image;
    logic [1:0] bad;
    part = op.part;
    lane = op.lane;
    if (op.op == OP_ILLEGAL) begin
      count_reject(4'd1, op);
      return 1;
    end
    if (lane >= NL) begin
      count_reject(4'd2, op);
      return 2;
    end
    case (op.op)
      OP_INSERT: begin
        record = image_record(op.payload);
        if ((^op.payload[63:0]) || (^op.payload[127:64])) begin
          count_reject(4'd3, op);
          return 3;
        end
        if (record.reserved != 3'd0) begin
          count_reject(4'd4, op);
          return 4;
        end
        if (record.peg == 2'd3) begin
          count_reject(4'd5, op);
          return 5;
        end
        size = magnitude(record.offset);
        if (offset_either && (size > max_offset) != (size > max_offset_other)) begin
          offset_either = 1'b0;
          open_insert = 1'b1;
          open_op = op;
          open_cycle = cycle;
          open_slot = tail[part][lane];
          return 0;
        end
        offset_either = 1'b0;
        if (size > max_offset) begin
          count_reject(4'd6, op);
          return 6;
        end
        return place_insert(op, cycle);
      end
      OP_CANCEL: begin
        slot = op.payload[7:0];
        if (live[part][lane][slot]) begin
          live[part][lane][slot] = 1'b0;
          occupancy[part][lane]--;
          where.delete(owner[part][lane][slot]);
          release_order(owner[part][lane][slot]);
        end
      end
      OP_MOVE: begin
        source = op.payload[7:0];
        destination = op.payload[15:8];
        if (!live[part][lane][source]) begin
          count_reject(4'd8, op);
          return 8;
        end
        if (live[part][lane][destination]) begin
          count_reject(4'd9, op);
          return 9;
        end
        bad[0] = ^bank0[part][lane][source];
        bad[1] = ^bank1[part][lane][source];
        record = image_record({bank1[part][lane][source], bank0[part][lane][source]});
        record.seq = op.payload[47:16];
        image = record_image(record);
        image[63] = image[63] ^ bad[0];
        image[127] = image[127] ^ bad[1];
        bank0[part][lane][destination] = image[63:0];
        bank1[part][lane][destination] = image[127:64];
        written[part][lane][destination] = 1'b1;
        live[part][lane][destination] = 1'b1;
        live[part][lane][source] = 1'b0;
        owner[part][lane][destination] = owner[part][lane][source];
        ring_seq[part][lane][destination] = op.payload[47:16];
        where[owner[part][lane][source]] = location(part, lane, destination);
        note_sequence(op.payload[47:16]);
        if (bad != 2'b00)
          count_parity(owner[part][lane][source], part, lane, source, bad);
        if (destination == tail[part][lane])
          advance_tail(part, lane);
      end
      default: ;
    endcase
    return 0;
  endfunction

  // reference accepted in cycle: open its hazard entry and snapshot the rings
  function automatic void accept_reference(ref_t reference, int cycle);
    scan_t scan;
    expect_t item;
    expect_t batch[$];
    record_t record;
    logic [1:0] bad;
    logic [31:0] anchor;
    logic [31:0] old_price;
    logic [31:0] new_price;
    int index;
    index = scans.size();
    scan.tag = reference.tag;
    scan.instrument = reference.instrument;
    scan.low = min4(reference.old_bid, reference.old_ask, reference.new_bid, reference.new_ask);
    scan.high = max4(reference.old_bid, reference.old_ask, reference.new_bid, reference.new_ask);
    scan.accepted = cycle;
    scan.moved = 0;
    scan.corrupted = 0;
    scan.last_item = -1;
    scan.retired = 1'b0;
    scan.retired_at = 0;
    anchor = seq_high - 32'h40000000;
    for (int part = 0; part < NP; part++)
      for (int lane = 0; lane < NL; lane++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (!live[part][lane][slot])
            continue;
          bad[0] = ^bank0[part][lane][slot];
          bad[1] = ^bank1[part][lane][slot];
          if (bad != 2'b00) begin
            count_parity(owner[part][lane][slot], part, lane, slot, bad);
            scan.corrupted++;
            continue;
          end
          record = image_record({bank1[part][lane][slot], bank0[part][lane][slot]});
          if (record.instrument != reference.instrument)
            continue;
          old_price = price(record, reference.old_bid, reference.old_ask);
          new_price = price(record, reference.new_bid, reference.new_ask);
          if (old_price == new_price)
            continue;
          item.handle = owner[part][lane][slot];
          item.seq = record.seq;
          item.old_price = old_price;
          item.price = new_price;
          item.key = record.seq - anchor;
          item.scan = index;
          item.inserted = inserted_at.exists(item.handle) ? inserted_at[item.handle] : cycle;
          item.part = 3'(part);
          item.lane = 3'(lane);
          item.slot = 8'(slot);
          item.optional = 1'b0;
          item.forbidden = 1'b0;
          batch.push_back(item);
        end
    // the open INSERT may have been taken, and then this pass must requeue it
    if (open_insert) begin
      record = image_record(open_op.payload);
      old_price = price(record, reference.old_bid, reference.old_ask);
      new_price = price(record, reference.new_bid, reference.new_ask);
      if (record.instrument == reference.instrument && old_price != new_price) begin
        item.handle = record.handle;
        item.seq = record.seq;
        item.old_price = old_price;
        item.price = new_price;
        item.key = record.seq - anchor;
        item.scan = index;
        item.inserted = open_cycle;
        item.part = open_op.part;
        item.lane = open_op.lane;
        item.slot = 8'(open_slot);
        item.optional = 1'b1;
        item.forbidden = 1'b0;
        batch.push_back(item);
      end
    end
    batch.sort(entry) with (entry.key);
    scan.moved = batch.size();
    scans.push_back(scan);
    foreach (batch[i])
      expected.push_back(batch[i]);
  endfunction

  function automatic int first_pending_scan();
    foreach (expected[i])
      if (!expected[i].optional)
        return expected[i].scan;
    return 32'h7FFFFFFF;
  endfunction

  // Every old and new price of a moved order lies inside its scan's band, so a query on the
  // move, accepted after the scan's reference, is held until the requeue. Only a query of the
  // INSERT's own cycle may have seen a W without the order's offset.
  function automatic void check_move_held(expect_t item, int cycle);
    logic [31:0] low;
    logic [31:0] high;
    low = item.old_price < item.price ? item.old_price : item.price;
    high = item.old_price < item.price ? item.price : item.old_price;
    foreach (answered[i])
      if (answered[i].instrument == scans[item.scan].instrument && answered[i].accepted > scans[item.scan].accepted
          && answered[i].accepted > item.inserted && answered[i].answered_at < cycle
          && answered[i].price >= low && answered[i].price <= high)
        fail($sformatf("query %02x at %0d was answered on slot %0d in cycle %0d, but scan %0d (reference in cycle %0d) requeued handle %08x from %0d to %0d in cycle %0d",
                       answered[i].id, answered[i].price, answered[i].slot, answered[i].answered_at, item.scan,
                       scans[item.scan].accepted, item.handle, item.old_price, item.price, cycle));
  endfunction

  function automatic void keep_answer(query_t query);
    int oldest;
    answered.push_back(query);
    if (oldest_open < scan_base)
      oldest_open = scan_base;
    while (oldest_open < scans.size() && scans[oldest_open].retired)
      oldest_open++;
    oldest = oldest_open < scans.size() ? scans[oldest_open].accepted : 32'h7FFFFFFF;
    while (answered.size() > 0 && answered[0].accepted <= oldest)
      void'(answered.pop_front());
  endfunction

  function automatic int match_requeue(int unsigned handle, logic [31:0] new_price, int cycle);
    int found;
    int scan;
    found = -1;
    foreach (expected[i])
      if (expected[i].handle == handle) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("requeue of handle %08x price %0d matches no moved order of an open scan", handle, new_price));
      return -1;
    end
    for (int i = 0; i < found; i++)
      if (!expected[i].optional)
        fail($sformatf("requeue of handle %08x (scan %0d) arrived before handle %08x seq %08x (scan %0d), which is missing or out of order",
                       handle, expected[found].scan, expected[i].handle, expected[i].seq, expected[i].scan));
      else
        dropped_optional++;
    if (expected[found].price !== new_price)
      fail($sformatf("requeue of handle %08x has price %0d, expected %0d", handle, new_price, expected[found].price));
    if (expected[found].forbidden)
      fail($sformatf("requeue of handle %08x, cancelled ahead of its read, was not dropped", handle));
    scan = expected[found].scan;
    scans[scan].last_item = cycle;
    check_move_held(expected[found], cycle);
    foreach (queries[i])
      if (queries[i].answered && queries[i].slot == 1 && queries[i].holder >= scan && queries[i].answered_at <= cycle)
        fail($sformatf("query %02x was released in cycle %0d before scan %0d finished its requeue (cycle %0d)",
                       queries[i].id, queries[i].answered_at, scan, cycle));
    for (int i = 0; i <= found; i++)
      void'(expected.pop_front());
    return found;
  endfunction

  // requeue taken on rq_ in cycle; returns the position it matched, -1 if none
  function automatic int take_requeue(logic [95:0] data, int cycle);
    int unsigned handle;
    logic [31:0] stamp;
    logic [31:0] new_price;
    handle = data[95:64];
    stamp = data[63:32];
    new_price = data[31:0];
    if (stamp_write_pending && stamp == stamp_write_value) begin
      next_stamp = stamp_write_value;
      stamp_write_pending = 1'b0;
      stamp_write_grace = 1'b0;
    end
    else if (stamp_write_grace) begin
      stamp_write_grace = 1'b0;
      if (stamp === next_stamp)
        next_stamp = stamp_write_value;
      else if (stamp === stamp_write_value)
        next_stamp = stamp_write_value + 32'd1;
      else begin
        fail($sformatf("requeue of handle %08x offered across a NEXT_STAMP write has stamp %08x, expected %08x",
                       handle, stamp, next_stamp));
        next_stamp = stamp_write_value;
      end
      requeue_count = requeue_count + 1;
      return match_requeue(handle, new_price, cycle);
    end
    if (stamp !== next_stamp)
      fail($sformatf("requeue of handle %08x has stamp %08x, expected %08x", handle, stamp, next_stamp));
    next_stamp = stamp + 32'd1;
    requeue_count = requeue_count + 1;
    return match_requeue(handle, new_price, cycle);
  endfunction

  // hazard queries
  function automatic void accept_query(logic [47:0] data, int cycle);
    query_t query;
    int pending;
    bit now_holds;
    bit before_holds;
    int held_count;
    record_t record;
    logic [16:0] open_width;
    query.id = data[47:40];
    query.instrument = data[39:32];
    query.price = data[31:0];
    query.accepted = cycle;
    query.kind = 0;
    query.holder = -1;
    query.answered = 1'b0;
    query.answered_at = 0;
    query.slot = -1;
    pending = first_pending_scan();
    open_width = offset_bound;
    if (open_insert) begin
      record = image_record(open_op.payload);
      if (magnitude(record.offset) > open_width)
        open_width = magnitude(record.offset);
    end
    for (int k = scan_base; k < scans.size(); k++) begin
      if (scans[k].retired || scans[k].accepted >= cycle || scans[k].instrument != query.instrument)
        continue;
      now_holds = band_holds(scans[k].low, scans[k].high, query.price, offset_bound);
      before_holds = now_holds;
      // the op is applied first, so a query of the raising INSERT's own cycle may see either W
      if (cycle == offset_bound_changed)
        before_holds = band_holds(scans[k].low, scans[k].high, query.price, offset_bound_before);
      if (!now_holds && !before_holds) begin
        if (open_insert && query.kind != 1 && band_holds(scans[k].low, scans[k].high, query.price, open_width))
          query.kind = 2;
        continue;
      end
      if (now_holds && before_holds && k >= pending) begin
        query.kind = 1;
        query.holder = k;
      end
      else if (query.kind != 1)
        query.kind = 2;
    end
    foreach (queries[i])
      if (!queries[i].answered && queries[i].id == query.id)
        fail($sformatf("bench sent query id %02x while it was outstanding", query.id));
    queries.push_back(query);
    held_count = 0;
    foreach (queries[i])
      if (!queries[i].answered && queries[i].kind == 1 && queries[i].holder >= pending)
        held_count++;
    if (held_count > 4)
      fail($sformatf("cycle %0d: %0d queries are held, the store has four places", cycle, held_count));
  endfunction

  function automatic void take_answers(logic [1:0] valid, logic [17:0] data, int cycle, bit resetting);
    int due;
    int match;
    due = -1;
    for (int i = queries.size() - 1; i >= 0; i--)
      if (queries[i].accepted == cycle - 3) begin
        due = i;
        break;
      end
      else if (queries[i].accepted < cycle - 3)
        break;
    // the holder may retire before the query is stored, which is only known to be later when
    // the holder scan still has requeues to send at the answer cycle
    if (due >= 0 && queries[due].kind == 1 && queries[due].holder < first_pending_scan())
      queries[due].kind = 2;
    if (valid[0]) begin
      if (due < 0)
        fail($sformatf("cycle %0d: slot 0 answers query %02x, but no query was accepted three cycles before", cycle, data[7:0]));
      else begin
        if (queries[due].id != data[7:0])
          fail($sformatf("cycle %0d: slot 0 answers query %02x, expected %02x", cycle, data[7:0], queries[due].id));
        if (data[8])
          fail($sformatf("cycle %0d: slot 0 answer for query %02x has held set", cycle, data[7:0]));
        if (queries[due].kind == 1)
          fail($sformatf("cycle %0d: query %02x (price %0d) should be held by scan %0d, answered on slot 0",
                         cycle, queries[due].id, queries[due].price, queries[due].holder));
        queries[due].answered = 1'b1;
        queries[due].answered_at = cycle;
        queries[due].slot = 0;
        keep_answer(queries[due]);
      end
    end
    else if (due >= 0 && queries[due].kind == 0 && !queries[due].answered && !resetting)
      fail($sformatf("cycle %0d: query %02x (price %0d) is held by no entry and was not answered on slot 0 three cycles after acceptance",
                     cycle, queries[due].id, queries[due].price));
    if (valid[1]) begin
      match = -1;
      foreach (queries[i])
        if (!queries[i].answered && queries[i].id == data[16:9] && queries[i].accepted <= cycle - 3) begin
          match = i;
          break;
        end
      if (!data[17])
        fail($sformatf("cycle %0d: slot 1 answer for query %02x has held clear", cycle, data[16:9]));
      if (match < 0)
        fail($sformatf("cycle %0d: slot 1 releases query %02x, which is not held", cycle, data[16:9]));
      else if (queries[match].kind == 0)
        fail($sformatf("cycle %0d: slot 1 releases query %02x, which no entry holds", cycle, data[16:9]));
      else begin
        if (queries[match].holder >= 0 && queries[match].holder >= first_pending_scan())
          fail($sformatf("cycle %0d: query %02x released while scan %0d still has requeues to send", cycle, data[16:9], queries[match].holder));
        queries[match].answered = 1'b1;
        queries[match].answered_at = cycle;
        queries[match].slot = 1;
        keep_answer(queries[match]);
      end
    end
    while (queries.size() > 0 && queries[0].answered && queries[0].accepted < cycle - 400)
      void'(queries.pop_front());
  endfunction

  function automatic int unanswered_queries();
    int count;
    count = 0;
    foreach (queries[i])
      if (!queries[i].answered)
        count++;
    return count;
  endfunction

  // SCAN_COUNT read: every scan up to that count has retired
  function automatic void observe_scan_count(logic [31:0] count, int cycle);
    int limit;
    limit = scan_base + int'(count);
    if (limit > scans.size())
      fail($sformatf("SCAN_COUNT reads %0d, but only %0d references were accepted since reset", count, scans.size() - scan_base));
    for (int k = scan_base; k < scans.size() && k < limit; k++)
      if (!scans[k].retired) begin
        scans[k].retired = 1'b1;
        scans[k].retired_at = cycle;
        for (int i = 0; i < expected.size(); i++)
          if (expected[i].scan == k && !expected[i].optional) begin
            fail($sformatf("scan %0d completed without requeue of handle %08x seq %08x", k, expected[i].handle, expected[i].seq));
            expected[i].optional = 1'b1;
          end
      end
  endfunction

  function automatic int scans_since_reset();
    return scans.size() - scan_base;
  endfunction

  // all traffic done: what is left must be optional
  function automatic void settle();
    foreach (expected[i])
      if (!expected[i].optional)
        fail($sformatf("scan %0d never requeued handle %08x seq %08x (partition %0d lane %0d slot %0d)",
                       expected[i].scan, expected[i].handle, expected[i].seq, expected[i].part, expected[i].lane, expected[i].slot));
    dropped_optional += expected.size();
    expected.delete();
  endfunction

  // writes of core registers seen by the model
  function automatic void stamp_write(logic [31:0] value);
    stamp_write_pending = 1'b1;
    stamp_write_value = value;
  endfunction

  // a requeue already offered when the write completes keeps its stamp
  function automatic void stamp_write_done(bit offered);
    if (stamp_write_pending && offered)
      stamp_write_grace = 1'b1;
    else if (stamp_write_pending)
      next_stamp = stamp_write_value;
    stamp_write_pending = 1'b0;
  endfunction

  function automatic void clear_reject_info();
    reject_events.delete();
  endfunction

  function automatic void clear_parity_info();
    parity_events.delete();
  endfunction

  function automatic bit reject_info_matches(logic [31:0] value);
    if (reject_events.size() == 0)
      return value == 32'd0;
    foreach (reject_events[i])
      if (value == {1'b1, 19'd0, reject_events[i].reason, reject_events[i].op, reject_events[i].part, reject_events[i].lane})
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit parity_info_matches(logic [31:0] value);
    bit any_mandatory;
    any_mandatory = 1'b0;
    foreach (parity_events[i])
      any_mandatory |= !parity_events[i].optional;
    if (value == 32'd0)
      return !any_mandatory;
    foreach (parity_events[i])
      if (value == {1'b1, 13'd0, parity_events[i].mask, 2'b00, parity_events[i].part, parity_events[i].lane, parity_events[i].slot})
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] last_tag();
    if (scans.size() == scan_base)
      return 32'd0;
    return {8'h80, scans[scans.size() - 1].tag};
  endfunction

  // state at time zero, before any reset
  function automatic void initialize();
    for (int part = 0; part < NP; part++)
      for (int lane = 0; lane < NL; lane++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          written[part][lane][slot] = 1'b0;
          bank0[part][lane][slot] = 'x;
          bank1[part][lane][slot] = 'x;
          owner[part][lane][slot] = 0;
          ring_seq[part][lane][slot] = 32'd0;
        end
    scans.delete();
    queries.delete();
    errors.delete();
    scan_base = 0;
    seq_high = 32'd0;
    max_offset = 17'h08000;
    core_reset(0);
  endfunction

  // resets
  function automatic void core_reset(int cycle);
    for (int part = 0; part < NP; part++)
      for (int lane = 0; lane < NL; lane++) begin
        tail[part][lane] = 8'd0;
        wrapped[part][lane] = 1'b0;
        occupancy[part][lane] = 0;
        for (int slot = 0; slot < SLOTS; slot++)
          live[part][lane][slot] = 1'b0;
      end
    where.delete();
    answered.delete();
    inserted_at.delete();
    open_insert = 1'b0;
    offset_either = 1'b0;
    for (int k = scan_base; k < scans.size(); k++)
      if (!scans[k].retired) begin
        scans[k].retired = 1'b1;
        scans[k].retired_at = cycle;
      end
    scan_base = scans.size();
    expected.delete();
    foreach (queries[i])
      if (!queries[i].answered) begin
        queries[i].answered = 1'b1;
        queries[i].answered_at = cycle;
        queries[i].slot = -1;
      end
    offset_bound = 17'd0;
    offset_bound_before = 17'd0;
    offset_bound_changed = cycle;
    next_stamp = 32'd0;
    stamp_write_pending = 1'b0;
    stamp_write_grace = 1'b0;
    reject_count = 32'd0;
    reject_events.delete();
    parity_low = 32'd0;
    parity_high = 32'd0;
    parity_events.delete();
    requeue_count = 32'd0;
  endfunction

  function automatic void cfg_reset();
    max_offset = 17'h08000;
  endfunction

endpackage
