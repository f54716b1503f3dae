module intake
  import pre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,
  input  logic ports_open,
  input  logic [16:0] max_offset,

  input  logic ref_valid,
  output logic ref_ready,
  input  logic [159:0] ref_data,

  input  logic ord_valid,
  output logic ord_ready,
  input  logic [135:0] ord_data,

  output logic [PARTS-1:0] send_valid,
  output logic [1:0] send_op,
  output logic [2:0] send_lane,
  output logic [135:0] send_data,
  input  logic [PARTS-1:0] delivered,
  output logic [PARTS-1:0] order_wake,
  output logic scan_wake,

  input  logic scan_retire,
  output logic scan_active,
  output logic [2:0] head_index,
  output logic [23:0] head_tag,
  output logic [3:0] entries_used,
  output logic [15:0] scan_wait,

  output logic alloc_valid,
  output logic [2:0] alloc_index,
  output logic [7:0] alloc_instrument,
  output logic [31:0] alloc_low,
  output logic [31:0] alloc_high,

  output logic [16:0] offset_bound,
  output logic reject_valid,
  output logic [3:0] reject_reason,
  output logic [1:0] reject_op,
  output logic [2:0] reject_part,
  output logic [2:0] reject_lane
);

  localparam int ENTRIES = 8;
  localparam logic [1:0] CREDITS = 2'd3;

  typedef struct packed {
    logic [4:0] epoch;
    logic [135:0] data;
  } order_t;

  // the epoch of an op or reference is the number of references accepted
  // before its cycle, so an op is ahead of a reference when its epoch is
  // not after the reference's
  function automatic logic epoch_after(input logic [4:0] a, input logic [4:0] b);
    logic [4:0] diff;
    diff = b - a;
    return diff >= 5'd16;
  endfunction

  logic order_enable;
  logic order_clk;
  logic ref_enable;
  logic ref_clk;
  logic send_enable;
  logic send_clk;

  logic [4:0] ref_epoch;

  logic ord_open;
  logic ref_open;
  logic order_accept;
  logic order_head_valid;
  order_t order_head;
  logic order_spare_valid_next;
  logic order_head_pop;
  logic [1:0] slot_valid;
  order_t slot [2];
  logic read_slot;
  logic write_slot;
  logic [1:0] slots_used_next;

  logic checked_valid;
  order_t checked;

  logic [1:0] head_op;
  logic [2:0] head_part;
  logic [2:0] head_lane;
  logic [3:0] head_reason;
  logic head_rejected;
  logic [16:0] max_offset_held;
  logic [16:0] slot_max_offset [2];

  logic [127:0] slot_payload [2];
  logic [15:0] slot_offset [2];
  logic [16:0] slot_magnitude [2];
  logic [3:0] slot_reason [2];
  logic [1:0] slot_passes;
  logic [1:0] slot_above_bound;
  logic [1:0] slot_above_other;
  logic head_raises;
  logic spare_raises;
  logic [16:0] bound_next;

  logic ref_accept;
  logic ref_hold_valid;
  logic [159:0] ref_hold;
  logic [4:0] ref_hold_epoch;
  logic [31:0] price [4];
  logic [31:0] held_price [4];
  logic less_01;
  logic less_02;
  logic less_03;
  logic less_12;
  logic less_13;
  logic less_23;
  logic low_first;
  logic high_first;
  logic [1:0] low_a;
  logic [1:0] low_b;
  logic [1:0] high_a;
  logic [1:0] high_b;

  logic [ENTRIES-1:0] entry_valid;
  logic [23:0] entry_tag [ENTRIES];
  logic [135:0] entry_ref [ENTRIES];
  logic [4:0] entry_epoch [ENTRIES];
  logic [15:0] entry_wait [ENTRIES];
  logic [15:0] started_wait;
  logic [2:0] tail_index;
  logic [3:0] entries_used_next;
  logic [2:0] next_index;
  logic next_pending;
  logic [ENTRIES-1:0] entry_valid_next;
  logic [4:0] entry_epoch_next [ENTRIES];
  logic [2:0] head_index_next;
  logic scan_active_next;
  logic [2:0] next_index_next;
  logic head_pending;
  logic [4:0] head_epoch;
  logic [4:0] next_epoch;

  logic [1:0] credit [PARTS];
  logic [PARTS-1:0] can_send;
  logic order_ahead;
  logic order_behind;
  logic scan_start;
  logic order_send;
  logic [PARTS-1:0] send_target;

  // clock gates
  assign order_enable = order_head_valid || checked_valid || !rst_n;
  assign ref_enable = ref_hold_valid || entries_used != 4'd0 || !rst_n;
  assign send_enable = checked_valid || scan_wake || send_valid != '0 || !rst_n;

  clock_gate u_order_gate (
    .clk(clk),
    .enable(order_enable),
    .test_enable(scan_en),
    .gated_clk(order_clk)
  );

  clock_gate u_ref_gate (
    .clk(clk),
    .enable(ref_enable),
    .test_enable(scan_en),
    .gated_clk(ref_clk)
  );

  clock_gate u_send_gate (
    .clk(clk),
    .enable(send_enable),
    .test_enable(scan_en),
    .gated_clk(send_clk)
  );

  // Order port skid: two slots on the free clock, the older one at
  // read_slot. An empty slot loads the port every cycle, so neither a gate
  // enable nor a data select waits for ord_valid.
  assign order_accept = ord_valid && ord_ready;
  assign order_head_valid = slot_valid[read_slot];
  assign order_head = slot[read_slot];
  assign slots_used_next = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]} + {1'b0, order_accept} - {1'b0, order_head_pop};
  assign order_spare_valid_next = slots_used_next == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      if (order_accept) begin
        slot_valid[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (order_head_pop) begin
        slot_valid[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!slot_valid[i]) begin
        slot[i] <= '{epoch: ref_epoch, data: ord_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ord_open <= 1'b0;
    end else begin
      ord_open <= ports_open && !order_spare_valid_next;
    end
  end

  assign ord_ready = ord_open && port_rst_n;

  // MAX_OFFSET is read from a core_clk register of the intake's own, loaded
  // every cycle, so that the path from the cfg_clk register at the spine's
  // center ends at a register and not in the checks below. A write reaches
  // ops accepted from the second core cycle after it, before the write
  // response can complete.
  always_ff @(posedge clk) begin
    max_offset_held <= max_offset;
  end

  // Each skid slot keeps the MAX_OFFSET of its op's acceptance, loaded with
  // the op, so an INSERT's offset check and its count in OFFSET_BOUND are
  // decided once, in the cycle after acceptance, however long it then waits.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!slot_valid[i]) begin
        slot_max_offset[i] <= max_offset_held;
      end
    end
  end

  // Record checks, made on both skid slots side by side. read_slot only
  // selects their results, so it does not lead the parity trees and the
  // compares of the offset (the head's check and the spare's INSERT check
  // are the same test on the two slots).
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_payload[i] = slot[i].data[127:0];
      slot_offset[i] = slot_payload[i][F_OFFSET+16:F_OFFSET+1];
      slot_magnitude[i] = slot_offset[i][15] ? 17'd0 - {1'b1, slot_offset[i]} : {1'b0, slot_offset[i]};
      if (slot[i].data[135:134] == OP_SCAN) begin
        slot_reason[i] = REJ_OPCODE;
      end else if (slot[i].data[130:128] >= 3'(LANES)) begin
        slot_reason[i] = REJ_LANE;
      end else if (slot[i].data[135:134] == OP_INSERT && ((^slot_payload[i][63:0]) || (^slot_payload[i][127:64]))) begin
        slot_reason[i] = REJ_PARITY;
      end else if (slot[i].data[135:134] == OP_INSERT && slot_payload[i][F_RESERVED+3:F_RESERVED+1] != 3'd0) begin
        slot_reason[i] = REJ_RESERVED;
      end else if (slot[i].data[135:134] == OP_INSERT && slot_payload[i][F_PEG+2:F_PEG+1] == 2'd3) begin
        slot_reason[i] = REJ_PEG;
      end else if (slot[i].data[135:134] == OP_INSERT && slot_magnitude[i] > slot_max_offset[i]) begin
        slot_reason[i] = REJ_OFFSET;
      end else begin
        slot_reason[i] = 4'd0;
      end
      slot_passes[i] = slot_valid[i] && slot[i].data[135:134] == OP_INSERT && slot_reason[i] == 4'd0;
      slot_above_bound[i] = slot_magnitude[i] > offset_bound;
    end
    slot_above_other[0] = slot_magnitude[0] > slot_magnitude[1];
    slot_above_other[1] = slot_magnitude[1] > slot_magnitude[0];
  end

  assign head_op = order_head.data[135:134];
  assign head_part = order_head.data[133:131];
  assign head_lane = order_head.data[130:128];
  assign head_reason = slot_reason[read_slot];
  assign head_rejected = head_reason != 4'd0;

  // W counts an INSERT from the cycle after it is accepted, in either skid
  // slot, because a reference queued ahead of it can hold the skid full for
  // many cycles, and a query accepted after the INSERT must see it. The
  // bound takes the larger of itself, the head's and the spare's magnitude,
  // each of the two only if it passes its checks.
  assign head_raises = slot_passes[read_slot] && slot_above_bound[read_slot];
  assign spare_raises = slot_passes[!read_slot] && (head_raises ? slot_above_other[!read_slot] : slot_above_bound[!read_slot]);
  assign bound_next = spare_raises ? slot_magnitude[!read_slot] : head_raises ? slot_magnitude[read_slot] : offset_bound;
  assign order_head_pop = order_head_valid && (head_rejected || !checked_valid || order_send);

  // rejections reach the status registers a cycle later, so that the error
  // counters' gate enable starts from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_valid <= 1'b0;
    end else begin
      reject_valid <= order_head_pop && head_rejected;
    end
  end

  always_ff @(posedge clk) begin
    reject_reason <= head_reason;
    reject_op <= head_op;
    reject_part <= head_part;
    reject_lane <= head_lane;
  end

  always_ff @(posedge order_clk) begin
    if (order_head_pop && !head_rejected) begin
      checked <= order_head;
    end
  end

  always_ff @(posedge order_clk) begin
    if (!rst_n) begin
      checked_valid <= 1'b0;
      offset_bound <= 17'd0;
    end else begin
      if (order_head_pop && !head_rejected) begin
        checked_valid <= 1'b1;
      end else if (order_send) begin
        checked_valid <= 1'b0;
      end
      offset_bound <= bound_next;
    end
  end

  // reference register
  assign ref_accept = ref_valid && ref_ready;

  // The port side runs on the free clock, and the hold register loads the
  // port every cycle; it is read only in the cycle after an acceptance.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_epoch <= 5'd0;
      ref_hold_valid <= 1'b0;
    end else begin
      ref_hold_valid <= ref_accept;
      if (ref_accept) begin
        ref_epoch <= ref_epoch + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ref_hold <= ref_data;
    ref_hold_epoch <= ref_epoch;
  end

  // Band of the new entry. The four prices are compared pairwise as they
  // arrive, six compares side by side, and the cycle after acceptance only
  // selects the lowest and the highest from the held prices by those bits.
  // Each bid and ask pair is ordered first and the two pairs' ends are then
  // compared, so each pick is a value that the four-way min or max gives.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      price[2*i] = ref_data[127-64*i -: 32];
      price[2*i+1] = ref_data[95-64*i -: 32];
    end
    for (int i = 0; i < 4; i++) begin
      held_price[i] = ref_hold[127-32*i -: 32];
    end
  end

  always_ff @(posedge clk) begin
    less_01 <= price[0] < price[1];
    less_02 <= price[0] < price[2];
    less_03 <= price[0] < price[3];
    less_12 <= price[1] < price[2];
    less_13 <= price[1] < price[3];
    less_23 <= price[2] < price[3];
  end

  // the lower of each pair, then the lower of the two; the higher likewise
  assign low_a = less_01 ? 2'd0 : 2'd1;
  assign low_b = less_23 ? 2'd2 : 2'd3;
  assign high_a = less_01 ? 2'd1 : 2'd0;
  assign high_b = less_23 ? 2'd3 : 2'd2;
  assign low_first = less_01 ? (less_23 ? less_02 : less_03) : (less_23 ? less_12 : less_13);
  assign high_first = !(less_01 ? (less_23 ? less_13 : less_12) : (less_23 ? less_03 : less_02));

  assign alloc_valid = ref_hold_valid;
  assign alloc_index = tail_index;
  assign alloc_instrument = ref_hold[135:128];
  assign alloc_low = low_first ? held_price[low_a] : held_price[low_b];
  assign alloc_high = high_first ? held_price[high_a] : held_price[high_b];

  // scan queue
  assign next_index = head_index + {2'd0, scan_active};
  assign entries_used_next = entries_used + {3'd0, ref_hold_valid} - {3'd0, scan_retire};
  assign head_tag = entry_tag[head_index];

  always_ff @(posedge ref_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      tail_index <= 3'd0;
      head_index <= 3'd0;
      entries_used <= 4'd0;
      scan_active <= 1'b0;
      scan_wait <= 16'd0;
    end else begin
      entries_used <= entries_used_next;
      if (ref_hold_valid) begin
        tail_index <= tail_index + 3'd1;
      end
      if (scan_retire) begin
        head_index <= head_index + 3'd1;
      end
      if (scan_start) begin
        scan_active <= 1'b1;
      end else if (scan_retire) begin
        scan_active <= 1'b0;
        scan_wait <= started_wait;
      end
      entry_valid <= entry_valid_next;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_valid_next[e] = entry_valid[e];
      entry_epoch_next[e] = entry_epoch[e];
      if (ref_hold_valid && tail_index == 3'(e)) begin
        entry_valid_next[e] = 1'b1;
        entry_epoch_next[e] = ref_hold_epoch;
      end else if (scan_retire && head_index == 3'(e)) begin
        entry_valid_next[e] = 1'b0;
      end
    end
  end

  // The head and next entries' state is registered a cycle ahead, so the
  // op ordering below starts from flops rather than from an entry select.
  assign head_index_next = head_index + {2'd0, scan_retire};
  assign scan_active_next = scan_start ? 1'b1 : scan_retire ? 1'b0 : scan_active;
  assign next_index_next = head_index_next + {2'd0, scan_active_next};

  always_ff @(posedge ref_clk) begin
    if (!rst_n) begin
      head_pending <= 1'b0;
      next_pending <= 1'b0;
    end else begin
      head_pending <= entry_valid_next[head_index_next];
      next_pending <= entry_valid_next[next_index_next];
    end
  end

  always_ff @(posedge ref_clk) begin
    head_epoch <= entry_epoch_next[head_index_next];
    next_epoch <= entry_epoch_next[next_index_next];
  end

  // entry contents and wait counts, meaningful only while the entry is valid
  always_ff @(posedge ref_clk) begin
    if (scan_start) begin
      started_wait <= entry_wait[head_index];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (ref_hold_valid && tail_index == 3'(e)) begin
        entry_tag[e] <= ref_hold[159:136];
        entry_ref[e] <= ref_hold[135:0];
        entry_epoch[e] <= ref_hold_epoch;
        entry_wait[e] <= 16'd2;
      end else if (entry_valid[e] && !(scan_active && head_index == 3'(e)) && entry_wait[e] != 16'hffff) begin
        entry_wait[e] <= entry_wait[e] + 16'd1;
      end
    end
  end

  // the entry is written one cycle after acceptance, so the count of the
  // next cycle includes the reference accepted now
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_open <= 1'b0;
    end else begin
      ref_open <= ports_open && entries_used_next + {3'd0, ref_accept} < 4'(ENTRIES);
    end
  end

  assign ref_ready = ref_open && port_rst_n;

  // downlink credits, three places per partition between the intake and the pin
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      can_send[p] = credit[p] != 2'd0 || delivered[p];
    end
  end

  // the head and the spare are the two skid slots, taken in slot order
  always_comb begin
    order_ahead = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (slot_valid[i] && !epoch_after(slot[i].epoch, head_epoch)) begin
        order_ahead = 1'b1;
      end
    end
    if (checked_valid && !epoch_after(checked.epoch, head_epoch)) begin
      order_ahead = 1'b1;
    end
  end

  // an op accepted after a queued reference waits for that scan start
  assign order_behind = next_pending && epoch_after(checked.epoch, next_epoch);
  assign scan_start = !scan_active && head_pending && !order_ahead && can_send == '1;
  assign order_send = checked_valid && !order_behind && can_send[checked.data[133:131]];

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      send_target[p] = scan_start || (order_send && checked.data[133:131] == 3'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTS; p++) begin
        credit[p] <= CREDITS;
      end
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        credit[p] <= credit[p] - {1'b0, send_target[p]} + {1'b0, delivered[p]};
      end
    end
  end

  // intake output register
  always_ff @(posedge send_clk) begin
    if (!rst_n) begin
      send_valid <= '0;
    end else begin
      send_valid <= send_target;
    end
  end

  always_ff @(posedge send_clk) begin
    if (scan_start) begin
      send_op <= OP_SCAN;
      send_lane <= 3'd0;
      send_data <= entry_ref[head_index];
    end else if (order_send) begin
      send_op <= checked.data[135:134];
      send_lane <= checked.data[130:128];
      send_data <= {8'd0, checked.data[127:0]};
    end
  end

  // wake requests
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      order_wake[p] = (slot_valid[0] && slot[0].data[133:131] == 3'(p))
                   || (slot_valid[1] && slot[1].data[133:131] == 3'(p))
                   || (checked_valid && checked.data[133:131] == 3'(p));
    end
  end

  assign scan_wake = ref_hold_valid || entries_used != {3'd0, scan_active};

endmodule
