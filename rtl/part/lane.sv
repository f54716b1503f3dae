module lane
  import pre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // slots of the op in the downlink's dispatch register
  input  logic         look_valid,
  input  logic [7:0]   look_source,
  input  logic [7:0]   look_dest,

  // op from the downlink
  input  logic         op_valid,
  input  logic [1:0]   op,
  input  logic [127:0] payload,
  input  scan_ref_t    scan_ref,
  output logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count,
  output logic         busy,

  // moved orders and end marker
  output logic         out_valid,
  input  logic         out_ready,
  output item_t        out_item,
  output bound_t       out_bound,

  // error events
  output event_t       reject_event,
  output event_t       parity_event,
  input  logic         reject_taken,
  input  logic         parity_taken
);

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_FIND,
    PASS_READ,
    PASS_END,
    PASS_DRAIN,
    PASS_PHASE,
    PASS_CLOSE
  } pass_state_t;

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_INSERT,
    WRITE_MOVE_READ,
    WRITE_MOVE_WAIT,
    WRITE_MOVE_COPY
  } write_state_t;

  // ring state
  logic [7:0]   tail;
  logic [7:0]   tail_projected;
  logic         wrapped;
  logic [255:0] live;

  // scan position in the op queue
  logic         scan_pending;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] scan_ahead;

  pass_state_t  pass_state;
  write_state_t write_state;

  // macro port registers
  logic [7:0]   mem_addr;
  logic         mem_ce;
  logic         mem_we;
  logic [127:0] mem_wd;
  logic [127:0] mem_rd;

  // pipeline tokens: a (address), m (macro), d (data), p1, p2 (pricing)
  logic         a_token;
  logic         a_marker;
  logic         a_credit;
  logic         m_token;
  logic         m_marker;
  logic         m_credit;
  logic         m_read;
  logic [7:0]   m_slot;
  logic         m_live;
  logic         d_token;
  logic         d_marker;
  logic         d_credit;
  logic [7:0]   d_slot;
  logic         d_live;
  logic [127:0] d_image;
  logic         p1_token;
  logic         p1_marker;
  logic         p1_credit;
  logic [7:0]   p1_slot;
  logic         p1_live;
  logic [31:0]  p1_seq;
  logic [31:0]  p1_handle;
  logic [1:0]   p1_bad;
  logic         p1_match;
  logic         p2_token;
  logic         p2_marker;
  logic         p2_credit;
  logic [7:0]   p2_slot;
  logic         p2_live;
  logic [31:0]  p2_seq;
  logic [31:0]  p2_handle;
  logic [1:0]   p2_bad;
  logic         p2_match;

  // op decode
  logic is_insert;
  logic is_move;
  logic is_cancel;
  logic is_scan;
  logic [7:0] move_source;
  logic [7:0] move_dest;

  assign is_insert = op_valid && (op == OP_INSERT);
  assign is_move = op_valid && (op == OP_MOVE);
  assign is_cancel = op_valid && (op == OP_CANCEL);
  assign is_scan = op_valid && (op == OP_SCAN);
  assign move_source = payload[7:0];
  assign move_dest = payload[15:8];

  // projected state through the queue
  logic [7:0] first_slot;
  logic first_hit;
  logic first_queued_live;
  logic second_hit;
  logic second_queued_live;
  logic first_live;
  logic second_live;
  logic clear_valid;
  logic [7:0] clear_slot;
  logic queue_pop;
  logic head_move;
  logic [7:0] head_dest;
  logic [7:0] head_source;
  logic head_alive;
  logic head_advance;
  logic [127:0] head_payload;
  logic write_start;
  logic write_commit;

  // live bits looked up a cycle early, while the op sat in the dispatch
  // register, which keeps the 256-way select off the rejection path; the
  // live changes of that cycle are registered beside them and applied here
  logic       source_seen;
  logic       dest_seen;
  logic [1:0] tail_seen;
  logic       tail_seen_low;
  logic       change_write;
  logic [7:0] change_dest;
  logic       change_alive;
  logic       change_move;
  logic [7:0] change_source;
  logic       change_clear;
  logic [7:0] change_clear_slot;
  logic       tail_live;

  always_ff @(posedge clk) begin
    source_seen <= live[look_source];
    dest_seen <= live[look_dest];
    tail_seen[0] <= live[tail_projected];
    tail_seen[1] <= live[tail_projected + 8'd1];
    tail_seen_low <= tail_projected[0];
    change_dest <= head_dest;
    change_alive <= head_alive;
    change_move <= head_move;
    change_source <= head_source;
    change_clear_slot <= clear_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_write <= 1'b0;
      change_clear <= 1'b0;
    end else begin
      change_write <= write_commit;
      change_clear <= clear_valid;
    end
  end

  function automatic logic live_now(input logic seen, input logic [7:0] slot);
    logic result;
    result = seen;
    if (change_write && change_dest == slot) begin
      result = change_alive;
    end
    if (change_write && change_move && change_source == slot) begin
      result = 1'b0;
    end
    if (change_clear && change_clear_slot == slot) begin
      result = 1'b0;
    end
    return result;
  endfunction

  // the projected tail moves by one slot at most in a cycle
  assign tail_live = (tail_projected[0] == tail_seen_low) ? tail_seen[0] : tail_seen[1];

  assign first_slot = (op == OP_INSERT) ? tail_projected : move_source;
  assign first_live = first_hit ? first_queued_live : ((op == OP_INSERT) ? live_now(tail_live, tail_projected) : live_now(source_seen, move_source));
  assign second_live = second_hit ? second_queued_live : live_now(dest_seen, move_dest);

  // enqueue-time rejection, lowest code wins
  logic reject;
  logic [3:0] reject_code;
  logic [7:0] reject_slot;
  logic push;
  logic push_advance;

  always_comb begin
    reject = 1'b0;
    reject_code = REJ_TAIL_LIVE;
    reject_slot = tail_projected;
    if (is_insert && first_live) begin
      reject = 1'b1;
    end else if (is_move && !first_live) begin
      reject = 1'b1;
      reject_code = REJ_SOURCE_DEAD;
      reject_slot = move_source;
    end else if (is_move && second_live) begin
      reject = 1'b1;
      reject_code = REJ_DEST_LIVE;
      reject_slot = move_dest;
    end
  end

  assign push = (is_insert || is_move) && !reject;
  assign push_advance = is_insert || (move_dest == tail_projected);

  lane_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .first_slot(first_slot),
    .second_slot(move_dest),
    .first_hit(first_hit),
    .first_live(first_queued_live),
    .second_hit(second_hit),
    .second_live(second_queued_live),
    .offer(is_insert || is_move),
    .push(push),
    .push_move(is_move),
    .push_dest(is_insert ? tail_projected : move_dest),
    .push_source(move_source),
    .push_advance(push_advance),
    .push_payload(payload),
    .cancel(is_cancel),
    .clear_valid(clear_valid),
    .clear_slot(clear_slot),
    .pop(queue_pop),
    .count(queue_count),
    .head_move(head_move),
    .head_dest(head_dest),
    .head_source(head_source),
    .head_alive(head_alive),
    .head_advance(head_advance),
    .head_payload(head_payload)
  );

  // a cleared slot drops out of the pricing pipeline
  function automatic logic kept(input logic [7:0] slot);
    return !(clear_valid && clear_slot == slot);
  endfunction

  // projected tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_projected <= '0;
    end else if (push && push_advance) begin
      tail_projected <= tail_projected + 1'b1;
    end
  end

  // pipeline occupancy and output credits
  logic pipe_empty;
  logic [$clog2(LANE_FIFO_DEPTH+1)-1:0] credits;
  logic has_place;
  logic issue_read;
  logic issue_end;
  logic issue_phase;
  logic credited_issue;
  logic fifo_push;
  logic fifo_pop;
  logic item_push;
  logic marker_push;
  logic release_credit;

  assign pipe_empty = !(a_token || m_token || d_token || p1_token || p2_token);

  // write engine start, only outside a pass and ahead of a queued scan

  assign write_start = (write_state == WRITE_IDLE) && (pass_state == PASS_IDLE) && (queue_count != '0) && !(scan_pending && scan_ahead == '0) && pipe_empty;
  assign write_commit = (write_state == WRITE_INSERT) || (write_state == WRITE_MOVE_COPY);
  assign queue_pop = write_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (write_start) begin
            write_state <= head_move ? WRITE_MOVE_READ : WRITE_INSERT;
          end
        end
        WRITE_MOVE_READ: begin
          write_state <= WRITE_MOVE_WAIT;
        end
        WRITE_MOVE_WAIT: begin
          write_state <= WRITE_MOVE_COPY;
        end
        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
  end

  // copy of a moved record: new sequence, fresh parity, bad parity kept bad
  logic [1:0] copy_bad;
  logic [31:0] copy_seq;
  logic [62:0] copy_low;
  logic [62:0] copy_high;

  assign copy_bad = {^d_image[127:64], ^d_image[63:0]};
  assign copy_seq = head_payload[47:16];
  assign copy_low = {copy_seq[30:0], d_image[31:0]};
  assign copy_high = {d_image[126:65], copy_seq[31]};

  always_comb begin
    if (head_move) begin
      mem_wd = {^copy_high ^ copy_bad[1], copy_high, ^copy_low ^ copy_bad[0], copy_low};
    end else begin
      mem_wd = head_payload;
    end
  end

  // ring state at write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      wrapped <= 1'b0;
    end else if (write_commit && head_advance) begin
      tail <= tail + 1'b1;
      if (tail == 8'hff) begin
        wrapped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      if (write_commit) begin
        live[head_dest] <= head_alive;
        if (head_move) begin
          live[head_source] <= 1'b0;
        end
      end
      if (clear_valid) begin
        live[clear_slot] <= 1'b0;
      end
    end
  end

  // scan position
  logic pass_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_pending <= 1'b0;
      scan_ahead <= '0;
    end else begin
      if (is_scan) begin
        scan_pending <= 1'b1;
        scan_ahead <= queue_count - queue_pop;
      end else if (marker_push) begin
        scan_pending <= 1'b0;
      end else if (scan_pending && write_commit && scan_ahead != '0) begin
        scan_ahead <= scan_ahead - 1'b1;
      end
    end
  end

  assign pass_start = (pass_state == PASS_IDLE) && scan_pending && (scan_ahead == '0) && (write_state == WRITE_IDLE);

  // last slot live at pass start, in ring order from the oldest written slot
  function automatic logic [3:0] top_bit(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  logic [15:0] group_any;
  logic [3:0]  group_top [16];
  logic        below_any;
  logic [3:0]  below_top;
  logic        above_any;
  logic [3:0]  above_top;
  logic [15:0] tail_group;
  logic [15:0] below_mask;

  assign tail_group = live[{tail[7:4], 4'h0} +: 16];
  assign below_mask = (16'h0001 << tail[3:0]) - 16'h0001;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      for (int g = 0; g < 16; g++) begin
        group_any[g] <= |live[16*g +: 16];
        group_top[g] <= top_bit(live[16*g +: 16]);
      end
      below_any <= |(tail_group & below_mask);
      below_top <= top_bit(tail_group & below_mask);
      above_any <= |(tail_group & ~below_mask);
      above_top <= top_bit(tail_group & ~below_mask);
    end
  end

  logic [15:0] groups_below;
  logic [15:0] groups_above;
  logic        last_found;
  logic [7:0]  last_found_slot;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      groups_below[g] = group_any[g] && (4'(g) < tail[7:4]);
      groups_above[g] = group_any[g] && (4'(g) > tail[7:4]);
    end
    last_found = 1'b1;
    last_found_slot = {tail[7:4], below_top};
    if (below_any) begin
      last_found_slot = {tail[7:4], below_top};
    end else if (groups_below != '0) begin
      last_found_slot = {top_bit(groups_below), group_top[top_bit(groups_below)]};
    end else if (wrapped && groups_above != '0) begin
      last_found_slot = {top_bit(groups_above), group_top[top_bit(groups_above)]};
    end else if (wrapped && above_any) begin
      last_found_slot = {tail[7:4], above_top};
    end else begin
      last_found = 1'b0;
    end
  end

  // pass control
  logic [7:0] read_ptr;
  logic [7:0] last_slot;
  logic [7:0] ring_start;
  logic       defer_start;
  logic       deferring;
  logic       exit_marker;
  logic       walk_done;
  logic [1:0] found_count;
  logic [7:0] found_pos [2];

  assign ring_start = wrapped ? tail : 8'h00;
  assign has_place = (credits != '0) || fifo_pop;
  assign issue_read = (pass_state == PASS_READ);
  assign issue_end = (pass_state == PASS_END);
  assign issue_phase = (pass_state == PASS_PHASE) && (found_count != '0) && has_place;
  assign credited_issue = ((pass_state == PASS_READ) && !deferring && has_place) || issue_phase;
  assign defer_start = (pass_state == PASS_READ) && !deferring && !has_place;
  assign marker_push = ((pass_state == PASS_DRAIN) && exit_marker && !deferring && has_place) || ((pass_state == PASS_CLOSE) && pipe_empty && has_place);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
    end else begin
      case (pass_state)
        PASS_IDLE: begin
          if (pass_start) begin
            pass_state <= PASS_FIND;
          end
        end
        PASS_FIND: begin
          pass_state <= last_found ? PASS_READ : PASS_END;
        end
        PASS_READ: begin
          if (issue_read && read_ptr == last_slot) begin
            pass_state <= PASS_END;
          end
        end
        PASS_END: begin
          pass_state <= PASS_DRAIN;
        end
        PASS_DRAIN: begin
          if (marker_push) begin
            pass_state <= PASS_IDLE;
          end else if (exit_marker) begin
            pass_state <= deferring ? PASS_PHASE : PASS_CLOSE;
          end
        end
        PASS_PHASE: begin
          if (walk_done) begin
            pass_state <= PASS_CLOSE;
          end
        end
        default: begin
          if (marker_push) begin
            pass_state <= PASS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pass_state == PASS_FIND) begin
      read_ptr <= ring_start;
      last_slot <= last_found_slot;
    end else if (issue_read) begin
      read_ptr <= read_ptr + 1'b1;
    end
  end

  // A read that finds no free place is issued without one, and so is every
  // later read of the pass, so that the main pass never waits for the merge.
  // Their moved records are deferred to a second read after the pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferring <= 1'b0;
    end else if (pass_state == PASS_FIND) begin
      deferring <= 1'b0;
    end else if (defer_start) begin
      deferring <= 1'b1;
    end
  end

  // macro port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= issue_read || issue_phase || (write_start && !head_move) || (write_start && head_move) || (write_state == WRITE_MOVE_WAIT);
      mem_we <= (write_start && !head_move) || (write_state == WRITE_MOVE_WAIT);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      mem_addr <= read_ptr;
    end else if (issue_phase) begin
      mem_addr <= found_pos[0] + ring_start;
    end else if (write_start) begin
      mem_addr <= head_move ? head_source : head_dest;
    end else if (write_state == WRITE_MOVE_WAIT) begin
      mem_addr <= head_dest;
    end
  end

  rec_sram u_bank0 (
    .clk(clk),
    .ce_in(mem_ce),
    .we_in(mem_we),
    .addr_in(mem_addr),
    .wd_in(mem_wd[63:0]),
    .rd_out(mem_rd[63:0])
  );

  rec_sram u_bank1 (
    .clk(clk),
    .ce_in(mem_ce),
    .we_in(mem_we),
    .addr_in(mem_addr),
    .wd_in(mem_wd[127:64]),
    .rd_out(mem_rd[127:64])
  );

  // pipeline tokens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_token <= 1'b0;
      m_token <= 1'b0;
      m_read <= 1'b0;
      d_token <= 1'b0;
      p1_token <= 1'b0;
      p2_token <= 1'b0;
    end else begin
      a_token <= issue_read || issue_end || issue_phase;
      m_token <= a_token;
      m_read <= mem_ce && !mem_we;
      d_token <= m_token;
      p1_token <= d_token;
      p2_token <= p1_token;
    end
  end

  // slot details along the pipeline
  always_ff @(posedge clk) begin
    if (issue_read || issue_end || issue_phase) begin
      a_marker <= issue_end;
      a_credit <= credited_issue;
    end
    if (a_token) begin
      m_marker <= a_marker;
      m_credit <= a_credit;
      m_slot <= mem_addr;
      m_live <= live[mem_addr] && kept(mem_addr);
    end
    if (m_token) begin
      d_marker <= m_marker;
      d_credit <= m_credit;
      d_slot <= m_slot;
      d_live <= m_live && kept(m_slot);
    end
    if (m_read) begin
      d_image <= mem_rd;
    end
  end

  // record fields at the data register
  record_t record;

  assign record = image_data(d_image);

  always_ff @(posedge clk) begin
    if (d_token) begin
      p1_marker <= d_marker;
      p1_credit <= d_credit;
      p1_slot <= d_slot;
      p1_live <= d_live && kept(d_slot);
      p1_seq <= record.seq;
      p1_handle <= record.handle;
      p1_bad <= {^d_image[127:64], ^d_image[63:0]};
      p1_match <= (record.instrument == scan_ref.instrument);
    end
    if (p1_token) begin
      p2_marker <= p1_marker;
      p2_credit <= p1_credit;
      p2_slot <= p1_slot;
      p2_live <= p1_live && kept(p1_slot);
      p2_seq <= p1_seq;
      p2_handle <= p1_handle;
      p2_bad <= p1_bad;
      p2_match <= p1_match;
    end
  end

  // pricing
  logic [31:0] new_price;
  logic price_moved;

  lane_price u_price (
    .clk(clk),
    .sum_load(d_token && !d_marker),
    .clamp_load(p1_token && !p1_marker),
    .peg(record.peg),
    .side(record.side),
    .offset(record.offset),
    .limit(record.limit),
    .old_quote(scan_ref.old_quote),
    .new_quote(scan_ref.new_quote),
    .new_price(new_price),
    .moved(price_moved)
  );

  // pipeline exit
  logic exit_slot;
  logic parity_good;
  logic exit_moved;
  logic exit_parity_fail;
  logic defer_now;
  logic deferred_seen;

  assign exit_slot = p2_token && !p2_marker;
  assign exit_marker = p2_token && p2_marker;
  assign parity_good = (p2_bad == 2'b00);
  assign exit_moved = exit_slot && p2_live && parity_good && p2_match && price_moved;
  assign exit_parity_fail = exit_slot && p2_live && !parity_good;
  assign item_push = exit_moved && p2_credit;
  assign defer_now = exit_moved && !p2_credit;

  // pass length and deferral flag, from scan arrival to the end token leaving
  logic        counting;
  logic [15:0] pass_cycles;
  logic        deferred_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
    end else if (is_scan) begin
      counting <= 1'b1;
    end else if (exit_marker) begin
      counting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (is_scan) begin
      pass_cycles <= 16'd1;
      deferred_any <= 1'b0;
    end else if (counting && !exit_marker) begin
      if (pass_cycles != 16'hffff) begin
        pass_cycles <= pass_cycles + 1'b1;
      end
      if (defer_start) begin
        deferred_any <= 1'b1;
      end
    end
  end

  // output buffer
  item_t fifo_item;

  assign fifo_push = item_push || marker_push;
  assign fifo_pop = out_valid && out_ready;
  assign release_credit = p2_token && p2_credit && !item_push;

  always_comb begin
    if (marker_push) begin
      fifo_item.marker = 1'b1;
      fifo_item.seq = '0;
      fifo_item.handle = '0;
      fifo_item.price = {deferred_any, 15'd0, pass_cycles};
    end else begin
      fifo_item.marker = 1'b0;
      fifo_item.seq = p2_seq;
      fifo_item.handle = p2_handle;
      fifo_item.price = new_price;
    end
  end

  lane_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(fifo_push),
    .push_item(fifo_item),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_item(out_item)
  );

  // A credited token reserves its place at issue and returns it if it leaves
  // nothing. The end marker takes its place when it is pushed, and the reads
  // of a deferring pass take none.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= ($clog2(LANE_FIFO_DEPTH+1))'(LANE_FIFO_DEPTH);
    end else begin
      credits <= credits - credited_issue + release_credit + fifo_pop - marker_push;
    end
  end

  // deferred slots by ring position
  logic         defer_valid;
  logic [7:0]   defer_pos;
  logic         defer_clk;
  logic [255:0] deferred;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_valid <= 1'b0;
      deferred_seen <= 1'b0;
    end else begin
      defer_valid <= defer_now;
      if (pass_state == PASS_FIND) begin
        deferred_seen <= 1'b0;
      end else if (defer_now) begin
        deferred_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (defer_now) begin
      defer_pos <= p2_slot - ring_start;
    end
  end

  clock_gate u_defer_gate (
    .clk(clk),
    .enable(defer_valid || walk_done || !rst_n),
    .test_enable(test_enable),
    .gated_clk(defer_clk)
  );

  always_ff @(posedge defer_clk) begin
    if (!rst_n || walk_done) begin
      deferred <= '0;
    end else if (defer_valid) begin
      deferred[defer_pos] <= 1'b1;
    end
  end

  // walk of the deferred slots in ring order, one group of 16 at a time
  function automatic logic [15:0] lowest(input logic [15:0] bits);
    logic [15:0] result;
    logic        seen;
    result = '0;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      result[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
    return result;
  endfunction

  function automatic logic [3:0] index_of(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  logic [15:0] group_left;
  logic [15:0] group_first;
  logic [15:0] group_word;
  logic [15:0] word;
  logic [3:0]  word_group;
  logic [15:0] word_first;
  logic [15:0] word_rest;
  logic [7:0]  word_pos;
  logic        produce;
  logic        load;

  assign group_first = lowest(group_left);
  assign word_first = lowest(word);
  assign word_rest = word & ~word_first;
  assign word_pos = {word_group, index_of(word_first)};
  assign produce = (pass_state == PASS_PHASE) && (word != '0) && (found_count != 2'd2);
  assign load = (pass_state == PASS_PHASE) && (group_left != '0) && ((word == '0) || (produce && word_rest == '0));
  assign walk_done = (pass_state == PASS_PHASE) && (found_count == '0) && (word == '0) && (group_left == '0);

  always_comb begin
    group_word = '0;
    for (int g = 0; g < 16; g++) begin
      if (group_first[g]) begin
        group_word = group_word | deferred[16*g +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_left <= '0;
    end else if (defer_valid) begin
      group_left[defer_pos[7:4]] <= 1'b1;
    end else if (load) begin
      group_left <= group_left & ~group_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
    end else if (load) begin
      word <= group_word;
    end else if (produce) begin
      word <= word_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      word_group <= index_of(group_first);
    end
  end

  // Found positions wait in two places ahead of their reads. The walk then
  // depends on registers alone, and the FIFO's pop reaches only the choice
  // between the two places.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_count <= '0;
    end else begin
      found_count <= found_count + produce - issue_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (produce && ((found_count == 2'd0) || (found_count == 2'd1 && issue_phase))) begin
      found_pos[0] <= word_pos;
    end else if (issue_phase) begin
      found_pos[0] <= found_pos[1];
    end
    if (produce) begin
      found_pos[1] <= word_pos;
    end
  end

  // Watermark, cleared when the end marker is pushed. Bad parity leaves it
  // alone, and after the first deferred record only second reads move it.
  logic bound_update;

  assign bound_update = exit_slot && parity_good && (p2_credit || !deferred_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_bound.known <= 1'b0;
    end else if (marker_push) begin
      out_bound.known <= 1'b0;
    end else if (bound_update) begin
      out_bound.known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bound_update) begin
      out_bound.seq <= p2_seq;
    end
  end

  // error events
  logic reject_new;
  logic parity_new;
  logic [3:0] parity_code;
  logic [1:0] parity_op;
  logic [7:0] parity_slot;
  logic copy_fail;

  assign copy_fail = (write_state == WRITE_MOVE_COPY) && (copy_bad != 2'b00);
  assign reject_new = (is_insert || is_move) && reject;
  assign parity_new = exit_parity_fail || copy_fail;

  always_comb begin
    if (copy_fail) begin
      parity_code = {2'b00, copy_bad};
      parity_op = OP_MOVE;
      parity_slot = head_source;
    end else begin
      parity_code = {2'b00, p2_bad};
      parity_op = OP_SCAN;
      parity_slot = p2_slot;
    end
  end

  lane_events u_reject_events (
    .clk(clk),
    .rst_n(rst_n),
    .event_new(reject_new),
    .code(reject_code),
    .op(op),
    .slot(reject_slot),
    .taken(reject_taken),
    .pending(reject_event)
  );

  lane_events u_parity_events (
    .clk(clk),
    .rst_n(rst_n),
    .event_new(parity_new),
    .code(parity_code),
    .op(parity_op),
    .slot(parity_slot),
    .taken(parity_taken),
    .pending(parity_event)
  );

  // activity for the lane clock gate
  assign busy = look_valid || op_valid || (queue_count != '0) || scan_pending || counting || (pass_state != PASS_IDLE) || (write_state != WRITE_IDLE) || mem_ce || m_read || !pipe_empty || out_valid || (reject_event.count != '0) || (parity_event.count != '0);

  // invariants
  // The checks hold once the reset has been low for eight cycles, so that
  // a start from an unknown state, whose reset pipeline may hold a few
  // zeros, is not judged before a real reset has reached this unit.
  bit reset_seen = 1'b0;
  int unsigned reset_low = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (reset_low < 8) begin
        reset_low <= reset_low + 1;
      end else begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_low <= 0;
    end
  end

  one_source : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(exit_parity_fail && copy_fail));
  single_scan : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !is_scan || (!scan_pending && !counting));
  credit_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) int'(credits) <= LANE_FIFO_DEPTH);
  insert_at_tail : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (write_state != WRITE_INSERT) || (head_dest == tail));
  scan_when_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !is_scan || (pass_state == PASS_IDLE));
  defer_in_main_pass : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !defer_valid || (pass_state == PASS_READ) || (pass_state == PASS_END) || (pass_state == PASS_DRAIN));
  defer_once : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !defer_valid || !deferred[defer_pos]);
  defer_bound_known : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !defer_now || deferred_seen || out_bound.known);
  clear_at_start : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (pass_state != PASS_FIND) || ((deferred == '0) && (group_left == '0) && (word == '0) && (found_count == '0)));
  marker_last : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !marker_push || !(a_token || m_token || d_token || p1_token));
  push_in_pass : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !item_push || (pass_state != PASS_IDLE));

endmodule
