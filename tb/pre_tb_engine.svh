  // reset bookkeeping, in core and cfg sample counts
  int core_low_at = '0;
  int core_high_at = '0;
  bit core_model_reset_due = '0;
  int cfg_low_at = '0;
  int cfg_high_at = '0;
  bit cfg_model_reset_due = '0;
  bit core_judged = '0;
  bit core_quiet = '0;
  bit cfg_quiet = '0;
  int first_ready_after_reset = '0;
  bit trace = '0;

  initial trace = $test$plusargs("trace");

  // sampling just before each core_clk edge
  task automatic sample_core();
    int code;
    int matched;
    int unsigned handle;
    cycle++;
    ord_taken = 1'b0;
    ref_taken = 1'b0;
    rq_taken = 1'b0;
    hz_taken = 1'b0;
    if (!core_judged)
      return;
    if (core_model_reset_due && cycle >= core_low_at + 3) begin
      core_reset(cycle);
      clear_engine();
      ord_expect = -1;
      core_model_reset_due = 1'b0;
      rq_was_waiting = 1'b0;
    end
    core_quiet = cycle >= core_low_at + 3 && (!core_rst_n || cycle <= core_high_at + 5);
    if (core_quiet) begin
      if (ref_ready !== 1'b0 || ord_ready !== 1'b0 || hz_ready !== 1'b0)
        fail($sformatf("a ready is high in core reset: ref %b ord %b hz %b", ref_ready, ord_ready, hz_ready));
      if (rq_valid !== 1'b0 || hz_ans_valid !== 2'b00)
        fail($sformatf("a valid is high in core reset: rq %b hz_ans %b", rq_valid, hz_ans_valid));
      return;
    end
    if (core_rst_n && first_ready_after_reset < 0 && ord_ready === 1'b1)
      first_ready_after_reset = cycle - core_high_at;
    if (^{ref_ready, ord_ready, hz_ready, rq_valid, hz_ans_valid} === 1'bx)
      fail($sformatf("unknown handshake output: ref_ready %b ord_ready %b hz_ready %b rq_valid %b hz_ans_valid %b",
                     ref_ready, ord_ready, hz_ready, rq_valid, hz_ans_valid));

    // order ops ahead of references in the same cycle
    if (ord_valid && ord_ready === 1'b1) begin
      ord_taken = 1'b1;
      ord_accept_cycle = cycle;
      last_op = ord_t'(ord_data);
      code = apply_op(ord_t'(ord_data), cycle);
      last_code = code;
      if (trace)
        $display("TRACE %0d op %h code %0d", cycle, ord_data, code);
      accepted_ops++;
      if (code != 0)
        rejected_ops++;
      if (ord_expect >= 0 && code != ord_expect)
        fail($sformatf("bench op %h expected code %0d, model decided %0d", ord_data, ord_expect, code));
    end

    // queries ahead of references: a reference does not hold a query of its own cycle
    if (hz_valid && hz_ready === 1'b1) begin
      hz_taken = 1'b1;
      hz_accept_cycle = cycle;
      accept_query(hz_data, cycle);
      if (trace)
        $display("TRACE %0d query %h kind %0d", cycle, hz_data, queries[queries.size() - 1].kind);
    end

    if (ref_valid && ref_ready === 1'b1) begin
      ref_taken = 1'b1;
      ref_accept_cycle = cycle;
      accept_reference(ref_t'(ref_data), cycle);
      if (trace)
        $display("TRACE %0d ref %h scan %0d moved %0d", cycle, ref_data, scans.size() - 1, scans[scans.size() - 1].moved);
    end

    if (rq_was_waiting && !core_model_reset_due && (rq_valid !== 1'b1 || rq_data !== rq_was_data))
      fail($sformatf("rq_valid or rq_data changed before the transfer: was %h, now valid %b data %h", rq_was_data, rq_valid, rq_data));
    if (rq_valid === 1'b1 && rq_ready) begin
      rq_taken = 1'b1;
      rq_last_cycle = cycle;
      rq_count++;
      handle = rq_data[95:64];
      matched = take_requeue(rq_data, cycle);
      if (trace)
        $display("TRACE %0d rq %h", cycle, rq_data);
      if (matched >= 0 && where.exists(handle))
        requeue_moves.push_back(handle);
    end
    rq_was_waiting = rq_valid === 1'b1 && !rq_ready;
    rq_was_data = rq_data;

    if (hz_ans_valid[1] === 1'b1) begin
      slot1_answers.push_back(cycle);
      slot1_ids.push_back(hz_ans_data[16:9]);
      id_busy[hz_ans_data[16:9]] = 1'b0;
    end
    if (hz_ans_valid[0] === 1'b1)
      id_busy[hz_ans_data[7:0]] = 1'b0;
    if (trace && hz_ans_valid != 2'b00)
      $display("TRACE %0d answers %b %h", cycle, hz_ans_valid, hz_ans_data);
    take_answers(hz_ans_valid, hz_ans_data, cycle, core_model_reset_due);
    flush_model_errors();
  endtask

  // driving just after each core_clk edge
  task automatic drive_core();
    ord_t op;
    int code;
    if (!core_judged)
      return;
    if (ord_taken || !ord_valid) begin
      if (next_op(op, code)) begin
        ord_valid = 1'b1;
        ord_data = op;
        ord_expect = code;
      end
      else begin
        ord_valid = 1'b0;
        ord_expect = -1;
      end
    end
    if (ref_taken || !ref_valid) begin
      if (ref_plan.size() > 0) begin
        ref_valid = 1'b1;
        ref_data = ref_plan.pop_front();
      end
      else
        ref_valid = 1'b0;
    end
    if (hz_taken || !hz_valid) begin
      if (query_plan.size() > 0) begin
        hz_valid = 1'b1;
        hz_data = query_plan.pop_front();
        id_busy[hz_data[47:40]] = 1'b1;
      end
      else if (query_percent > 0 && $urandom_range(1, 100) <= query_percent) begin
        hz_valid = 1'b1;
        hz_data = random_query();
        id_busy[hz_data[47:40]] = 1'b1;
      end
      else
        hz_valid = 1'b0;
    end
    case (rq_mode)
      0: rq_ready = 1'b1;
      1: rq_ready = $urandom_range(1, 100) <= rq_percent;
      2: rq_ready = 1'b0;
      default: ;
    endcase
  endtask

  initial begin
    forever begin
      @(core_sample);
      sample_core();
    end
  end

  initial begin
    forever begin
      @(core_drive);
      drive_core();
    end
  end

  // resets; the synchronizer acts within two cycles and the top holds its readies eight more
  task automatic core_reset_low();
    @(core_drive);
    core_reset_fall();
  endtask

  function automatic void core_reset_fall();
    core_rst_n = 1'b0;
    core_low_at = cycle + 1;
    core_high_at = 32'h3FFFFFFF;
    core_model_reset_due = 1'b1;
  endfunction

  task automatic core_reset_high();
    @(core_drive);
    core_rst_n = 1'b1;
    core_high_at = cycle + 1;
    first_ready_after_reset = -1;
  endtask

  task automatic pulse_core_reset(int length);
    core_reset_low();
    repeat (length - 1) @(core_drive);
    core_reset_high();
  endtask

  task automatic cfg_reset_low();
    @(cfg_drive);
    cfg_reset_fall();
  endtask

  function automatic void cfg_reset_fall();
    cfg_rst_n = 1'b0;
    cfg_low_at = cfg_cycle + 1;
    cfg_high_at = 32'h3FFFFFFF;
    cfg_model_reset_due = 1'b1;
  endfunction

  task automatic cfg_reset_high();
    @(cfg_drive);
    cfg_rst_n = 1'b1;
    cfg_high_at = cfg_cycle + 1;
  endtask

  task automatic pulse_cfg_reset(int length);
    cfg_reset_low();
    repeat (length - 1) @(cfg_drive);
    cfg_reset_high();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(core_drive);
  endtask

  task automatic wait_ready(int limit);
    int start;
    start = cycle;
    while (!(core_rst_n && ord_ready === 1'b1 && ref_ready === 1'b1 && hz_ready === 1'b1) && cycle - start < limit)
      @(core_drive);
    if (cycle - start >= limit)
      fail($sformatf("ports not ready %0d cycles after the core reset", limit));
    @(core_drive);
  endtask

  task automatic wait_ops_sent_body(int limit);
    int start;
    start = cycle;
    while ((explicit_ops.size() > 0 || (!hold_requeue_moves && requeue_moves.size() > 0) || insert_budget > 0 || ord_valid)
           && cycle - start < limit)
      @(core_drive);
    if (cycle - start >= limit)
      fail($sformatf("order ops still waiting after %0d cycles (ord_ready %b, %0d explicit, %0d moves, op %h waiting)",
                     limit, ord_ready, explicit_ops.size(), requeue_moves.size(), ord_valid ? ord_data : 136'd0));
  endtask

  function automatic void send(ord_t op, int expect_code);
    planned_op_t planned;
    planned.op = op;
    planned.expect_code = expect_code;
    planned.with_reference = 1'b0;
    explicit_ops.push_back(planned);
  endfunction

  // an op offered in the same cycle as a reference, so that it is ahead of that scan start
  function automatic void send_with_reference(ord_t op, int expect_code, ref_t reference);
    planned_op_t planned;
    planned.op = op;
    planned.expect_code = expect_code;
    planned.with_reference = 1'b1;
    planned.reference = reference;
    explicit_ops.push_back(planned);
  endfunction

  // send one op and wait for its acceptance
  task automatic send_now(ord_t op, int expect_code, int limit);
    send(op, expect_code);
    wait_ops_sent(limit);
  endtask

  function automatic void send_reference(ref_t reference);
    ref_plan.push_back(reference);
  endfunction

  task automatic wait_references_sent_body(int limit);
    int start;
    start = cycle;
    while ((ref_plan.size() > 0 || ref_valid) && cycle - start < limit)
      @(core_drive);
    if (cycle - start >= limit)
      fail($sformatf("reference not accepted after %0d cycles", limit));
  endtask

  // insert one order now at the lane's tail; returns its slot
  task automatic insert_now(int part, int lane, record_t record, output int slot);
    free_tail(part, lane);
    slot = tail[part][lane];
    send_now(insert_op(part, lane, record), 0, 2000);
  endtask
