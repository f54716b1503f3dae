`timescale 1ns/1ps

package pre_engine_pkg;

  import pre_model_pkg::*;

  // order path and match engine
  typedef struct {
    ord_t op;
    int expect_code;
    bit with_reference;
    ref_t reference;
  } planned_op_t;

  planned_op_t explicit_ops[$];
  int unsigned requeue_moves[$];
  bit hold_requeue_moves = '0;
  bit ord_taken = '0;
  int ord_expect = '0;
  int ord_accept_cycle = '0;
  ord_t last_op;
  int last_code = '0;
  int accepted_ops = '0;
  int rejected_ops = '0;
  logic [31:0] seq_counter = 32'd1;
  int unsigned handle_counter = 32'h00000100;
  int insert_lane = '0;
  int dropped_moves = '0;

  // random traffic
  int insert_budget = '0;
  int insert_percent_moving = '0;
  int traffic_percent = '0;
  int cancel_percent = '0;
  int instrument_count = '0;
  int offset_span = '0;

  // references
  ref_t ref_plan[$];
  bit ref_taken = '0;
  int ref_accept_cycle = '0;
  logic [23:0] tag_counter = 24'h000001;
  logic [31:0] book_bid [256];
  logic [31:0] book_ask [256];

  // requeue port
  int rq_mode = '0;
  int rq_percent = '0;
  bit rq_taken = '0;
  int rq_last_cycle = '0;
  int rq_count = '0;
  bit rq_was_waiting = '0;
  logic [95:0] rq_was_data = '0;

  // hazard queries
  logic [47:0] query_plan[$];
  bit hz_taken = '0;
  int hz_accept_cycle = '0;
  bit id_busy [256];
  logic [7:0] id_next = '0;
  int query_percent = '0;
  int slot1_answers[$];
  logic [7:0] slot1_ids[$];

  function automatic logic [31:0] next_seq();
    logic [31:0] value;
    value = seq_counter;
    seq_counter = seq_counter + 32'd1;
    return value;
  endfunction

  function automatic ord_t make_op(logic [1:0] op, int part, int lane, logic [127:0] payload);
    ord_t result;
    result.op = op;
    result.part = 3'(part);
    result.lane = 3'(lane);
    result.payload = payload;
    return result;
  endfunction

  function automatic ord_t move_op(int part, int lane, int source, int destination, logic [31:0] seq);
    return make_op(OP_MOVE, part, lane, {80'd0, seq, 8'(destination), 8'(source)});
  endfunction

  function automatic ord_t cancel_op(int part, int lane, int slot);
    return make_op(OP_CANCEL, part, lane, {120'd0, 8'(slot)});
  endfunction

  // orders: a clamped order keeps its limit price, an unclamped one follows its reference
  function automatic record_t make_record(int instrument, bit moving);
    record_t record;
    int span;
    record.reserved = 3'd0;
    record.side = 1'($urandom_range(0, 1));
    record.peg = 2'($urandom_range(0, 2));
    record.instrument = 8'(instrument);
    span = offset_span;
    record.offset = 16'($signed($urandom_range(0, 2 * span)) - span);
    if (moving)
      record.limit = record.side ? 32'd0 : 32'hFFFFFFFF;
    else
      record.limit = record.side ? 32'd200000 : 32'd2000;
    record.seq = 32'd0;
    record.handle = handle_counter;
    handle_counter++;
    return record;
  endfunction

  function automatic ord_t insert_op(int part, int lane, record_t record);
    record.seq = next_seq();
    return make_op(OP_INSERT, part, lane, record_image(record));
  endfunction

  // compaction: shift the run at the tail forward by one slot, newest first
  function automatic bit compaction_op(int part, int lane, output ord_t op);
    int free_slot;
    int source;
    free_slot = first_free(part, lane);
    if (free_slot < 0)
      return 1'b0;
    source = (free_slot + SLOTS - 1) % SLOTS;
    op = move_op(part, lane, source, free_slot, ring_seq[part][lane][source]);
    return 1'b1;
  endfunction

  function automatic bit lane_full(int part, int lane);
    return occupancy[part][lane] >= SLOTS;
  endfunction

  function automatic int live_count();
    int total;
    total = 0;
    for (int part = 0; part < NP; part++)
      for (int lane = 0; lane < NL; lane++)
        total += occupancy[part][lane];
    return total;
  endfunction

  // a random live order, by probing slots
  function automatic bit pick_live(output int part, output int lane, output int slot);
    for (int attempt = 0; attempt < 64; attempt++) begin
      part = $urandom_range(0, NP - 1);
      lane = $urandom_range(0, NL - 1);
      if (occupancy[part][lane] == 0)
        continue;
      for (int probe = 0; probe < 8; probe++) begin
        slot = $urandom_range(0, SLOTS - 1);
        if (live[part][lane][slot])
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the match engine chooses its next op
  function automatic bit next_op(output ord_t op, output int expect_code);
    int part;
    int lane;
    int slot;
    int unsigned handle;
    int unsigned place;
    record_t record;
    expect_code = 0;
    if (explicit_ops.size() > 0) begin
      op = explicit_ops[0].op;
      expect_code = explicit_ops[0].expect_code;
      if (explicit_ops[0].with_reference)
        ref_plan.push_back(explicit_ops[0].reference);
      void'(explicit_ops.pop_front());
      return 1'b1;
    end
    while (!hold_requeue_moves && requeue_moves.size() > 0) begin
      handle = requeue_moves[0];
      if (!where.exists(handle)) begin
        void'(requeue_moves.pop_front());
        continue;
      end
      place = where[handle];
      part = place / 4096;
      lane = (place / 256) % 16;
      slot = place % 256;
      if (live[part][lane][tail[part][lane]]) begin
        if (compaction_op(part, lane, op))
          return 1'b1;
        void'(requeue_moves.pop_front());
        dropped_moves++;
        continue;
      end
      void'(requeue_moves.pop_front());
      op = move_op(part, lane, slot, tail[part][lane], next_seq());
      return 1'b1;
    end
    if (insert_budget > 0 || traffic_percent > 0) begin
      if (traffic_percent > 0 && $urandom_range(1, 100) > traffic_percent)
        return 1'b0;
      if (cancel_percent > 0 && $urandom_range(1, 100) <= cancel_percent) begin
        if (pick_live(part, lane, slot)) begin
          op = cancel_op(part, lane, slot);
          return 1'b1;
        end
      end
      if (insert_budget <= 0 && traffic_percent == 0)
        return 1'b0;
      for (int attempt = 0; attempt < NP * NL; attempt++) begin
        part = (insert_lane / NL) % NP;
        lane = insert_lane % NL;
        if (!lane_full(part, lane))
          break;
        insert_lane = (insert_lane + 1) % (NP * NL);
      end
      if (lane_full(part, lane))
        return 1'b0;
      if (live[part][lane][tail[part][lane]])
        return compaction_op(part, lane, op);
      insert_lane = (insert_lane + 1) % (NP * NL);
      record = make_record($urandom_range(0, instrument_count - 1), $urandom_range(1, 100) <= insert_percent_moving);
      op = insert_op(part, lane, record);
      if (insert_budget > 0)
        insert_budget--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic ref_t make_reference(int instrument, int bid_step, int ask_step);
    ref_t reference;
    reference.tag = tag_counter;
    tag_counter = tag_counter + 24'd1;
    reference.instrument = 8'(instrument);
    reference.old_bid = book_bid[instrument];
    reference.old_ask = book_ask[instrument];
    reference.new_bid = book_bid[instrument] + 32'(bid_step);
    reference.new_ask = book_ask[instrument] + 32'(ask_step);
    book_bid[instrument] = reference.new_bid;
    book_ask[instrument] = reference.new_ask;
    return reference;
  endfunction

  function automatic ref_t random_reference();
    int bid_step;
    int ask_step;
    bid_step = $urandom_range(0, 6) - 3;
    ask_step = $urandom_range(0, 6) - 3;
    if (bid_step == 0 && ask_step == 0)
      ask_step = 1;
    return make_reference($urandom_range(0, instrument_count - 1), bid_step, ask_step);
  endfunction

  function automatic logic [7:0] take_id();
    for (int attempt = 0; attempt < 256; attempt++) begin
      id_next = id_next + 8'd1;
      if (!id_busy[id_next])
        return id_next;
    end
    return id_next;
  endfunction

  function automatic logic [47:0] random_query();
    int instrument;
    logic [31:0] price;
    instrument = $urandom_range(0, instrument_count - 1);
    price = book_bid[instrument] + 32'($urandom_range(0, 80)) - 32'd40;
    return {take_id(), 8'(instrument), price};
  endfunction

  function automatic void clear_engine();
    requeue_moves.delete();
    explicit_ops.delete();
    foreach (id_busy[i])
      id_busy[i] = 1'b0;
    query_plan.delete();
    slot1_answers.delete();
    slot1_ids.delete();
  endfunction

  function automatic record_t order(int instrument, logic [1:0] peg, logic side, int offset, logic [31:0] limit);
    record_t record;
    record = make_record(instrument, 1'b1);
    record.peg = peg;
    record.side = side;
    record.offset = 16'(offset);
    record.limit = limit;
    return record;
  endfunction

  function automatic int unsigned handle_at(int part, int lane, int slot);
    return owner[part][lane][slot];
  endfunction

endpackage
