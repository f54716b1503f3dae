  // loop bounds of the directed cases, held in variables so that the simulator builds each
  // loop body once instead of unrolling it
  int part_count = NP;
  int lane_count = NL;
  int gap_count = 7;
  int group_size = 16;
  int run_length = 20;
  int offset_count = 3;

  // ports idle and both resets pending in the model, before the first reset
  task automatic bench_at_start();
    initialize();
    clear_engine();
    scan_en = 1'b0;
    scan_in = '0;
    ref_valid = 1'b0;
    ref_data = '0;
    ord_valid = 1'b0;
    ord_data = '0;
    hz_valid = 1'b0;
    hz_data = '0;
    rq_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    core_low_at = 1;
    core_high_at = 32'h3FFFFFFF;
    core_model_reset_due = 1'b1;
    cfg_low_at = 1;
    cfg_high_at = 32'h3FFFFFFF;
    cfg_model_reset_due = 1'b1;
    first_ready_after_reset = -1;
    ord_expect = -1;
    rq_last_cycle = -100;
    instrument_count = 8;
    offset_span = 20;
    insert_percent_moving = 50;
    rq_mode = 0;
    for (int i = 0; i < 256; i++) begin
      book_bid[i] = 32'd10000 + 32'(i * 100);
      book_ask[i] = book_bid[i] + 32'd2;
    end
  endtask

  // start from both resets asserted at time 0
  task automatic start_bench(int core_length, int cfg_length);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    bench_at_start();
    fork
      begin
        repeat (5) @(core_drive);
        core_judged = 1'b1;
        cfg_judged = 1'b1;
      end
      begin
        repeat (core_length - 1) @(core_drive);
        core_reset_high();
      end
      begin
        repeat (cfg_length - 1) @(cfg_drive);
        cfg_reset_high();
      end
    join
    if (pre_fault_pkg::instances != MACROS)
      fail($sformatf("%0d record macros use the bench's macro model, expected %0d", pre_fault_pkg::instances, MACROS));
    wait_ready(60);
    note($sformatf("ports ready %0d cycles after the core reset input released", first_ready_after_reset));
  endtask

  // Start from the start state with each reset exactly as long as the bench's length, counted in rising edges of
  // its own clock that sample it low: both from time 0, or apart, the cfg reset first and the core reset from the
  // cycle after it ends, so that each clears its own domain alone. The opposite order is not used, because the
  // AXI4-Lite slave's start state can hold a core-register write that a core already out of reset would apply.
  task automatic power_up(bit apart);
    core_rst_n = apart;
    cfg_rst_n = 1'b0;
    bench_at_start();
    fork
      begin
        repeat (3) @(cfg_drive);
        cfg_judged = 1'b1;
      end
      begin
        repeat (cfg_reset_length - 1) @(cfg_drive);
        cfg_reset_high();
      end
      if (!apart) begin
        repeat (4) @(core_drive);
        core_judged = 1'b1;
      end
      if (!apart) begin
        repeat (core_reset_length) @(core_drive);
        core_reset_high();
      end
    join
    if (apart) begin
      core_reset_low();
      fork
        begin
          repeat (3) @(core_drive);
          core_judged = 1'b1;
        end
        begin
          repeat (core_reset_length - 1) @(core_drive);
          core_reset_high();
        end
      join
    end
    if (pre_fault_pkg::instances != MACROS)
      fail($sformatf("%0d record macros use the bench's macro model, expected %0d", pre_fault_pkg::instances, MACROS));
    wait_ready(60);
    note($sformatf("%s from the start state, core %0d and cfg %0d cycles, ports ready %0d cycles after the core reset",
                   apart ? "cfg reset then core reset" : "both resets together", core_reset_length, cfg_reset_length,
                   first_ready_after_reset));
  endtask

  // compaction until the lane's tail slot is free
  task automatic free_tail(int part, int lane);
    ord_t op;
    wait_ops_sent(4000);
    while (live[part][lane][tail[part][lane]]) begin
      if (!compaction_op(part, lane, op)) begin
        fail($sformatf("lane %0d of partition %0d is full", lane, part));
        return;
      end
      send_now(op, 0, 2000);
    end
  endtask

  task automatic fresh_core();
    pulse_core_reset(core_reset_length);
    wait_ready(60);
  endtask

  // fault hook: flip bits of one bank word that only the named macro holds
  task automatic inject_fault(int part, int lane, int bank, int slot, logic [63:0] mask);
    pre_fault_pkg::fault_t fault;
    logic [63:0] word;
    int owners;
    word = bank ? bank1[part][lane][slot] : bank0[part][lane][slot];
    owners = 0;
    for (int p = 0; p < NP; p++)
      for (int l = 0; l < NL; l++)
        if (written[p][l][slot]) begin
          if (bank0[p][l][slot] === word)
            owners++;
          if (bank1[p][l][slot] === word)
            owners++;
        end
    if (owners != 1)
      fail($sformatf("fault target partition %0d lane %0d bank %0d slot %0d is not unique (%0d words match)", part, lane, bank, slot, owners));
    fault.part = 3'(part);
    fault.lane = 3'(lane);
    fault.bank = 1'(bank);
    fault.slot = 8'(slot);
    fault.word = word;
    fault.mask = mask;
    pre_fault_pkg::arm(fault);
    @(core_drive);
    pre_fault_pkg::strobe = 1'b1;
    @(core_drive);
    pre_fault_pkg::strobe = 1'b0;
    pre_fault_pkg::disarm();
    if (pre_fault_pkg::hits != 1)
      fail($sformatf("fault hook reached %0d macros for partition %0d lane %0d bank %0d slot %0d", pre_fault_pkg::hits, part, lane, bank, slot));
    if (bank)
      bank1[part][lane][slot] = word ^ mask;
    else
      bank0[part][lane][slot] = word ^ mask;
  endtask

  // sustained reprice workload
  task automatic test_workload();
    real busy_start;
    real busy_end;
    real idle_start;
    real idle_end;
    int scans_wanted;
    int idle_cycles;
    scans_wanted = 16;
    idle_cycles = 2000;
    start_bench(20, 10);
    instrument_count = 16;
    insert_percent_moving = 30;
    insert_budget = NP * NL * SLOTS;
    wait_ops_sent(12000);
    for (int slot = 0; slot < 64; slot++)
      for (int part = 0; part < NP; part++)
        for (int lane = 0; lane < NL; lane++)
          send(cancel_op(part, lane, slot), 0);
    wait_ops_sent(4000);
    if (live_count() != NP * NL * (SLOTS - 64))
      fail($sformatf("workload fill left %0d live orders", live_count()));
    note($sformatf("rings filled, %0d live orders", live_count()));

    reset_figures();
    poll_scans = 1'b1;
    query_percent = 10;
    busy_start = $realtime;
    for (int n = 0; n < scans_wanted; n++) begin
      while (scans_since_reset() - int'(polled_count) > 1)
        @(core_drive);
      send_reference(random_reference());
      wait_references_sent(4000);
    end
    wait_scans_done(8000);
    busy_end = $realtime;
    query_percent = 0;
    settle(4000, "workload");
    stop_polling();
    read_scan_figures();
    check_registers("workload");
    note($sformatf("%0d scans measured, %0d with a deferring lane, %0d requeues, %0d ops", figure_scans, figure_deferred, rq_count,
                   accepted_ops));
    if (figure_scans != scans_wanted)
      fail($sformatf("scan figures read for %0d of %0d scans", figure_scans, scans_wanted));
    if (figure_over_goal != 0)
      fail($sformatf("%0d scans of the workload took more than %0d cycles", figure_over_goal, SCAN_GOAL));

    idle_start = $realtime;
    wait_cycles(idle_cycles);
    idle_end = $realtime;
    if (rq_count != int'(requeue_count))
      fail("requeue count changed while idle");
    $display("FIGURE scan_cycles %0d", figure_longest);
    $display("FIGURE scan_wait_cycles %0d", figure_wait);
    $display("FIGURE scan_drain_cycles %0d", figure_drain);
    $display("FIGURE deferred_scans %0d", figure_deferred);
    $display("FIGURE busy_start_ns %0.3f", busy_start);
    $display("FIGURE busy_end_ns %0.3f", busy_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
  endtask

  // random order traffic with cancels during scans
  task automatic test_random();
    start_bench(20, 10);
    instrument_count = 4;
    insert_percent_moving = 60;
    offset_span = 60;
    insert_budget = 1200;
    wait_ops_sent(4000);
    traffic_percent = 70;
    cancel_percent = 25;
    query_percent = 30;
    rq_mode = 1;
    rq_percent = 70;
    for (int n = 0; n < 14; n++) begin
      wait_cycles($urandom_range(40, 300));
      send_reference(random_reference());
    end
    wait_references_sent(4000);
    wait_cycles(200);
    settle(10000, "random");
    check_registers("random");
    note($sformatf("%0d ops (%0d rejected), %0d requeues, %0d optional requeues dropped", accepted_ops, rejected_ops, rq_count, dropped_optional));
    if (rejected_ops != 0)
      fail("the match engine met a rejection in random traffic");
  endtask

  // requeue back-pressure
  task automatic test_backpressure();
    logic [31:0] status;
    int accepted_before;
    start_bench(20, 10);

    // one lane with more moved orders than its path can hold defers while the port is stopped
    offset_span = 0;
    for (int n = 0; n < 150; n++)
      send(insert_op(0, 0, order(7, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0);
    wait_ops_sent(1000);
    wait_cycles(16);
    rq_mode = 2;
    send_reference(make_reference(7, 3, 3));
    wait_cycles(500);
    rq_mode = 0;
    wait_scans_done(2000);
    axi_read(R_SCAN_CYCLES, status);
    note($sformatf("scan with the requeue port stopped: SCAN_CYCLES %0d, deferral %0d", status[15:0], status[31]));
    if (status !== {1'b1, 15'd0, 16'(150 + PASS_FILL + BROADCAST)})
      fail($sformatf("SCAN_CYCLES reads %08x after a scan of 150 slots with the requeue port stopped, expected the deferral flag and %0d",
                     status, 150 + PASS_FILL + BROADCAST));
    settle(2000, "deferred scan");

    offset_span = 20;
    instrument_count = 4;
    insert_percent_moving = 50;
    insert_budget = 800;
    wait_ops_sent(4000);
    reset_figures();
    poll_scans = 1'b1;

    // eight entries fill the table, the ninth reference waits
    rq_mode = 2;
    accepted_before = scans_since_reset();
    for (int n = 0; n < 10; n++)
      send_reference(random_reference());
    wait_cycles(700);
    if (scans_since_reset() - accepted_before != 8)
      fail($sformatf("%0d references accepted with the requeue port stopped, expected 8", scans_since_reset() - accepted_before));
    if (ref_ready !== 1'b0)
      fail("ref_ready is high with eight hazard entries in use");
    query_plan.push_back({take_id(), scans[scans.size() - 1].instrument, scans[scans.size() - 1].low});
    wait_cycles(10);
    axi_read(R_STATUS, status);
    if (status[3:0] != 4'd8 || status[4] != 1'b1 || status[7:5] != 3'd1)
      fail($sformatf("STATUS reads %08x with eight entries, a scan in flight and one held query", status));
    note($sformatf("STATUS %08x with the requeue port stopped", status));

    // trickle, then bursts
    rq_mode = 1;
    rq_percent = 20;
    wait_cycles(1200);
    rq_percent = 60;
    wait_cycles(600);
    for (int n = 0; n < 12; n++) begin
      rq_mode = 2;
      wait_cycles($urandom_range(20, 80));
      rq_mode = 0;
      wait_cycles($urandom_range(5, 40));
    end
    for (int n = 0; n < 4; n++)
      send_reference(random_reference());
    rq_mode = 1;
    rq_percent = 35;
    settle(12000, "backpressure");
    stop_polling();
    read_scan_figures();
    check_registers("backpressure");
    note($sformatf("%0d scans, %0d with a deferring lane, longest %0d cycles", figure_scans, figure_deferred, figure_longest));
  endtask

  // wait for a query and return whether it was answered on slot 0
  task automatic send_query(int instrument, logic [31:0] price, output logic [7:0] id);
    id = take_id();
    query_plan.push_back({id, 8'(instrument), price});
  endtask

  task automatic wait_queries_sent();
    while (query_plan.size() > 0 || hz_valid)
      @(core_drive);
  endtask

  task automatic check_query_kind(logic [7:0] id, int kind, string what);
    for (int i = queries.size() - 1; i >= 0; i--)
      if (queries[i].id == id) begin
        if (queries[i].kind != kind)
          fail($sformatf("%s: query %02x classed %0d by the model, test meant %0d", what, id, queries[i].kind, kind));
        return;
      end
    fail($sformatf("%s: query %02x was never accepted", what, id));
  endtask

  // slot of a query's answer, -1 while it is held
  function automatic int answer_slot(logic [7:0] id, int accepted);
    for (int i = queries.size() - 1; i >= 0; i--)
      if (queries[i].id == id && queries[i].accepted == accepted)
        return queries[i].answered ? queries[i].slot : -1;
    return -1;
  endfunction

  // last cycle in which ord_ready was seen high
  int ord_ready_seen = '0;

  initial
    forever begin
      @(core_sample);
      if (ord_ready === 1'b1)
        ord_ready_seen = cycle;
    end

  // An INSERT above MAX_OFFSET waits in the skid's second place, behind a reference queued
  // during a full-ring scan, while MAX_OFFSET rises by a write or a cfg reset. It was accepted
  // before reference C, so it is either rejected with code 6, or taken and counted in W from
  // its acceptance, and then a query at its new price is held by C until C's requeue.
  task automatic offset_raise_in_skid(bit by_reset, int offset);
    record_t record;
    logic [31:0] count;
    logic [31:0] info;
    logic [31:0] target;
    logic [7:0] id;
    int first_at;
    int second_at;
    int insert_at;
    int moving_at;
    int query_at;
    int answer;
    int start;
    bit rejected;
    string what;
    what = by_reset ? "offset check across a cfg reset" : "offset check across a MAX_OFFSET write";
    fresh_core();
    axi_write(R_MAX_OFFSET, 32'd1000);
    max_offset = 17'd1000;
    clear_infos();
    for (int n = 0; n < SLOTS; n++)
      send(insert_op(0, 0, order(121, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0);
    wait_ops_sent(1000);
    wait_cycles(16);

    // reference A scans the full ring, B waits behind it
    book_bid[122] = 32'd1;
    book_ask[122] = 32'd1;
    book_bid[123] = 32'd1;
    book_ask[123] = 32'd1;
    book_bid[120] = 32'd100000;
    book_ask[120] = 32'd100000;
    send_reference(make_reference(122, 0, 0));
    wait_references_sent(100);
    first_at = ref_accept_cycle;
    wait_cycles(20);
    send_reference(make_reference(123, 0, 0));
    wait_references_sent(100);
    second_at = ref_accept_cycle;
    wait_cycles(4);

    // two cancels take the check register and the skid's head
    send(cancel_op(6, 0, 100), 0);
    send(cancel_op(6, 0, 101), 0);
    record = order(120, 2'd0, 1'b0, offset, 32'hFFFFFFFF);
    offset_either = 1'b1;
    max_offset_other = by_reset ? 17'h08000 : 17'd3000;
    send(insert_op(6, 0, record), 0);
    wait_ops_sent(100);
    insert_at = ord_accept_cycle;
    if (!open_insert)
      fail($sformatf("%s: the model did not leave the offset check of the INSERT open", what));

    // reference C, then a query at the INSERT's new price
    send_reference(make_reference(120, 10, 10));
    wait_references_sent(100);
    moving_at = ref_accept_cycle;
    target = 32'(100010 + offset);
    while (cycle < insert_at + 16)
      @(core_drive);
    send_query(120, target, id);
    wait_queries_sent();
    query_at = hz_accept_cycle;
    wait_cycles(4);
    answer = answer_slot(id, query_at);

    // MAX_OFFSET rises above the offset
    if (by_reset)
      pulse_cfg_reset(CFG_RESET_CYCLES);
    else begin
      axi_write(R_MAX_OFFSET, 32'd3000);
      max_offset = 17'd3000;
    end
    wait_cycles(4);
    note($sformatf("%s: A and B in cycles %0d and %0d, INSERT of offset %0d in %0d, C in %0d, query at %0d in %0d, MAX_OFFSET raised by cycle %0d",
                   what, first_at, second_at, offset, insert_at, moving_at, target, query_at, cycle));
    if (ord_ready_seen > insert_at + 1)
      fail($sformatf("%s: ord_ready was high in cycle %0d, so the INSERT did not wait in the skid while MAX_OFFSET rose", what,
                     ord_ready_seen));

    // the skid drains once B's scan starts; the INSERT's outcome is read from the registers
    start = cycle;
    while (ord_ready !== 1'b1 && cycle - start < 2000)
      @(core_drive);
    if (ord_ready !== 1'b1)
      fail($sformatf("%s: the order skid did not drain after %0d cycles", what, cycle - start));
    wait_cycles(16);
    axi_read(R_REJECT_COUNT, count);
    axi_read(R_REJECT_INFO, info);
    rejected = count == 32'd1;
    if (count > 32'd1)
      fail($sformatf("%s: REJECT_COUNT reads %0d, expected 0 or 1", what, count));
    if (rejected && info !== {1'b1, 19'd0, 4'd6, OP_INSERT, 3'd6, 3'd0})
      fail($sformatf("%s: REJECT_INFO reads %08x after the INSERT's rejection", what, info));
    decide_open_insert(rejected);
    if (rejected)
      drop_open_slot(6, 0, record.handle);
    settle(4000, what);
    foreach (slot1_ids[i])
      if (answer < 0 && slot1_ids[i] == id && slot1_answers[i] > query_at)
        answer = 1;
    if (rejected && answer != 0)
      fail($sformatf("%s: the INSERT was rejected with code 6, but the query at %0d was held", what, target));
    else if (!rejected && answer == 0)
      fail($sformatf("%s: the INSERT of offset %0d, accepted in cycle %0d before reference C, passed its check and was requeued at %0d, but the query at that price in cycle %0d was answered on slot 0",
                     what, offset, insert_at, target, query_at));
    else
      note($sformatf("%s: INSERT %s, query answered on slot %0d", what, rejected ? "rejected with code 6" : "taken", answer));
    check_registers(what);
  endtask

  // hazard queries on and off the band
  task automatic test_hazard();
    record_t record;
    ref_t reference;
    logic [7:0] id;
    logic [7:0] held_ids[$];
    logic [31:0] value;
    int slot;
    int release_from;
    int answers_before;
    int last_requeue;
    int accepted_in_stream;
    start_bench(20, 10);
    offset_span = 0;
    book_bid[5] = 32'd9600;
    book_ask[5] = 32'd9602;
    book_bid[9] = 32'd40;
    book_ask[9] = 32'd42;
    book_bid[10] = 32'hFFFFFF00;
    book_ask[10] = 32'hFFFFFF02;

    // a resting wide-offset order and moving orders of each instrument used
    record = order(5, 2'd0, 1'b0, -400, 32'hFFFFFFFF);
    insert_now(0, 0, record, slot);
    for (int n = 0; n < 6; n++) begin
      record = order(5, 2'($urandom_range(0, 2)), 1'($urandom_range(0, 1)), 0, 32'hFFFFFFFF);
      record.limit = record.side ? 32'd0 : 32'hFFFFFFFF;
      insert_now(n % NP, 1 + n % (NL - 1), record, slot);
    end
    insert_now(3, 2, order(9, 2'd0, 1'b0, 0, 32'hFFFFFFFF), slot);
    insert_now(4, 2, order(10, 2'd0, 1'b0, 0, 32'hFFFFFFFF), slot);
    insert_now(5, 2, order(6, 2'd0, 1'b0, 0, 32'hFFFFFFFF), slot);
    wait_cycles(20);
    expect_register(R_OFFSET_BOUND, 32'd400, "hazard width");

    // a query in the cycle of its reference is not held by it
    rq_mode = 2;
    reference = make_reference(5, 10, 10);
    send_query(5, 32'd9605, id);
    send_reference(reference);
    wait_references_sent(100);
    wait_queries_sent();
    if (hz_accept_cycle != ref_accept_cycle)
      fail($sformatf("reference (cycle %0d) and query (cycle %0d) not taken together", ref_accept_cycle, hz_accept_cycle));
    check_query_kind(id, 0, "same-cycle query");

    // band edges with W = 400 over 9600 to 9612
    send_query(5, 32'd9200, id);
    held_ids.push_back(id);
    send_query(5, 32'd9199, id);
    send_query(5, 32'd10012, id);
    held_ids.push_back(id);
    send_query(5, 32'd10013, id);
    send_query(6, 32'd9605, id);
    wait_queries_sent();
    wait_cycles(6);
    foreach (held_ids[i])
      check_query_kind(held_ids[i], 1, "band edge");
    axi_read(R_STATUS, value);
    if (value[3:0] != 4'd1 || value[4] != 1'b1 || value[7:5] != 3'd2)
      fail($sformatf("STATUS reads %08x with one entry and two held queries", value));

    // R5: a lower MAX_OFFSET does not narrow the band of a resting order
    axi_write(R_MAX_OFFSET, 32'd50);
    max_offset = 17'd50;
    wait_cycles(4);
    reference = make_reference(5, 10, 10);
    send_reference(reference);
    wait_references_sent(100);
    send_query(5, 32'd10020, id);
    held_ids.push_back(id);
    wait_queries_sent();
    record = order(7, 2'd0, 1'b0, 60, 32'hFFFFFFFF);
    send_now(insert_op(6, 0, record), 6, 200);
    wait_cycles(10);
    expect_register(R_OFFSET_BOUND, 32'd400, "after MAX_OFFSET lowered");

    // a cfg reset does not narrow it either
    pulse_cfg_reset(CFG_RESET_CYCLES);
    wait_cycles(4);
    expect_register(R_MAX_OFFSET, 32'h00008000, "after cfg reset");
    expect_register(R_OFFSET_BOUND, 32'd400, "after cfg reset");
    reference = make_reference(5, 10, 10);
    send_reference(reference);
    wait_references_sent(100);
    send_query(5, 32'd10030, id);
    held_ids.push_back(id);
    wait_queries_sent();
    wait_cycles(6);
    foreach (held_ids[i])
      check_query_kind(held_ids[i], 1, "after MAX_OFFSET and cfg reset");
    rq_mode = 0;
    settle(3000, "hazard band");
    held_ids.delete();

    // R3: four held queries released together while a query arrives every cycle
    rq_mode = 2;
    reference = make_reference(5, 5, 5);
    send_reference(reference);
    wait_references_sent(100);
    wait_cycles(400);
    for (int n = 0; n < 4; n++) begin
      send_query(5, book_bid[5] + 32'(n), id);
      held_ids.push_back(id);
    end
    wait_queries_sent();
    wait_cycles(6);
    foreach (held_ids[i])
      check_query_kind(held_ids[i], 1, "store of four");
    for (int n = 0; n < 24; n++)
      query_plan.push_back({8'(8'hC0 + n), 8'd3, 32'(n)});
    wait_cycles(12);
    if (query_plan.size() != 23 && query_plan.size() != 24)
      fail($sformatf("queries accepted while four were held (%0d left of 24)", query_plan.size()));
    answers_before = slot1_answers.size();
    rq_mode = 0;
    while (slot1_answers.size() < answers_before + 4 && cycle < watchdog_cycles)
      @(core_drive);
    last_requeue = rq_last_cycle;
    for (int n = 0; n < 4; n++) begin
      if (slot1_ids[answers_before + n] != held_ids[n])
        fail($sformatf("released answer %0d is query %02x, expected %02x (oldest first)", n, slot1_ids[answers_before + n], held_ids[n]));
      if (n > 0 && slot1_answers[answers_before + n] != slot1_answers[answers_before + n - 1] + 1)
        note($sformatf("released answers not in consecutive cycles: %0d then %0d", slot1_answers[answers_before + n - 1],
                       slot1_answers[answers_before + n]));
      if (slot1_answers[answers_before + n] <= last_requeue)
        fail($sformatf("query %02x released in cycle %0d, not after the last requeue in cycle %0d", held_ids[n],
                       slot1_answers[answers_before + n], last_requeue));
      if (slot1_answers[answers_before + n] > last_requeue + 2 + 4)
        fail($sformatf("query %02x released in cycle %0d, more than four cycles after the retirement (last requeue %0d)",
                       held_ids[n], slot1_answers[answers_before + n], last_requeue));
    end
    release_from = slot1_answers[answers_before];
    wait_queries_sent();
    note($sformatf("four held queries released in cycles %0d to %0d after the last requeue in %0d",
                   release_from, slot1_answers[answers_before + 3], last_requeue));
    settle(3000, "hazard release");
    held_ids.delete();

    // references near price 0 and near the top of the range
    rq_mode = 2;
    send_reference(make_reference(9, -10, -10));
    wait_references_sent(100);
    send_query(9, 32'd0, id);
    held_ids.push_back(id);
    send_query(9, 32'd442, id);
    held_ids.push_back(id);
    send_query(9, 32'd443, id);
    send_query(9, 32'hFFFFFF00, id);
    wait_queries_sent();
    wait_cycles(6);
    foreach (held_ids[i])
      check_query_kind(held_ids[i], 1, "near price 0");
    rq_mode = 0;
    settle(3000, "near price 0");
    held_ids.delete();
    rq_mode = 2;
    send_reference(make_reference(10, 10, 10));
    wait_references_sent(100);
    send_query(10, 32'hFFFFFFFF, id);
    held_ids.push_back(id);
    send_query(10, 32'hFFFFFD70, id);
    held_ids.push_back(id);
    send_query(10, 32'hFFFFFD6F, id);
    send_query(10, 32'd0, id);
    wait_queries_sent();
    wait_cycles(6);
    foreach (held_ids[i])
      check_query_kind(held_ids[i], 1, "near the top");
    rq_mode = 0;
    settle(3000, "near the top");

    // random queries against a stream of scans
    instrument_count = 8;
    offset_span = 30;
    insert_budget = 600;
    wait_ops_sent(3000);
    query_percent = 60;
    rq_mode = 1;
    rq_percent = 50;
    for (int n = 0; n < 6; n++) begin
      send_reference(random_reference());
      wait_cycles($urandom_range(50, 250));
    end
    settle(6000, "hazard stream");
    check_registers("hazard");

    // an INSERT above MAX_OFFSET waiting in the skid while MAX_OFFSET rises
    offset_raise_in_skid(1'b0, 1657);
    offset_raise_in_skid(1'b1, -2710);

    // queries right after an INSERT that raises W
    for (int n = 0; n < 3; n++)
      insert_now(1, 1, order(130, 2'd0, 1'b0, 50, 32'hFFFFFFFF), slot);
    free_tail(2, 1);
    settle(3000, "raising INSERT setup");
    raising_insert_queries();
  endtask

  // Queries in each of the four cycles after an INSERT that raises W lie outside the band of
  // the old W and inside that of the new one, and must all be held. The INSERT is planned at
  // one sample and the queries at the next, which makes the drivers offer them a cycle apart.
  task automatic raising_insert_queries();
    ref_t reference;
    logic [16:0] old_width;
    logic [16:0] new_width;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] prices [4];
    logic [7:0] ids [4];
    int accepted [4];
    int insert_at;
    int scan;
    bit released;
    rq_mode = 2;
    reference = make_reference(130, 10, 10);
    send_reference(reference);
    wait_references_sent(100);
    scan = scans.size() - 1;
    wait_cycles(8);
    if (scans[scan].moved == 0 || scans[scan].retired)
      fail("raising INSERT: the scan of instrument 130 has no requeue pending");
    old_width = offset_bound;
    new_width = old_width + 17'd600;
    low = scans[scan].low;
    high = scans[scan].high;
    prices[0] = high + 32'(old_width) + 32'd1;
    prices[1] = low - 32'(old_width) - 32'd1;
    prices[2] = high + 32'(new_width);
    prices[3] = low - 32'(new_width);

    @(core_sample);
    send(insert_op(2, 1, order(131, 2'd0, 1'b0, int'(new_width), 32'hFFFFFFFF)), 0);
    @(core_sample);
    for (int n = 0; n < 4; n++) begin
      ids[n] = take_id();
      query_plan.push_back({ids[n], 8'd130, prices[n]});
    end
    wait_queries_sent();
    insert_at = ord_accept_cycle;
    wait_cycles(6);

    if (offset_bound != new_width)
      fail($sformatf("raising INSERT: the model's W is %0d after the INSERT of offset %0d", offset_bound, new_width));
    for (int n = 0; n < 4; n++) begin
      accepted[n] = -1;
      for (int i = queries.size() - 1; i >= 0 && accepted[n] < 0; i--)
        if (queries[i].id == ids[n])
          accepted[n] = queries[i].accepted;
      if (accepted[n] != insert_at + 1 + n)
        fail($sformatf("raising INSERT: query %02x taken in cycle %0d, meant for cycle %0d after the INSERT in %0d", ids[n],
                       accepted[n], insert_at + 1 + n, insert_at));
      check_query_kind(ids[n], 1, "query after a raising INSERT");
    end
    note($sformatf("raising INSERT of offset %0d (W was %0d) in cycle %0d, queries at %0d, %0d, %0d and %0d in cycles %0d to %0d",
                   new_width, old_width, insert_at, prices[0], prices[1], prices[2], prices[3], accepted[0], accepted[3]));

    rq_mode = 0;
    settle(3000, "queries after a raising INSERT");
    for (int n = 0; n < 4; n++) begin
      released = 1'b0;
      foreach (slot1_ids[i])
        if (slot1_ids[i] == ids[n] && slot1_answers[i] > accepted[n] + 3)
          released = 1'b1;
      if (!released)
        fail($sformatf("raising INSERT: query %02x at %0d, taken %0d cycles after the INSERT, was not released on slot 1", ids[n],
                       prices[n], n + 1));
    end
    check_registers("raising INSERT");
  endtask

  // register accesses
  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] other;
    bit ok;
    bit read_ok;
    int slot;
    record_t record;
    logic [11:0] read_only[$];
    start_bench(20, 10);

    // reset values
    expect_register(R_ID, {24'h505245, 4'(NL), 4'h1}, "reset");
    expect_register(R_MAX_OFFSET, 32'h00008000, "reset");
    for (logic [11:0] address = 12'h008; address <= 12'h038; address += 12'h004)
      expect_register(address, 32'd0, "reset");
    expect_register(12'h03C, 32'd0, "unmapped");
    expect_register(12'h040, 32'd0, "unmapped");
    expect_register(12'h800, 32'd0, "unmapped");
    expect_register(12'hFFC, 32'd0, "unmapped");

    // read-only and unmapped writes are ignored
    read_only = '{R_ID, R_OFFSET_BOUND, R_STATUS, R_LAST_TAG, R_SCAN_COUNT, R_REQUEUE_COUNT, R_SCAN_CYCLES, R_SCAN_WAIT, R_SCAN_DRAIN};
    foreach (read_only[i])
      axi_write(read_only[i], 32'hFFFFFFFF);
    axi_write(12'h03C, 32'hFFFFFFFF);
    axi_write(12'hFFC, 32'hFFFFFFFF);
    expect_register(R_ID, {24'h505245, 4'(NL), 4'h1}, "ID after a write");
    for (int i = 1; i < read_only.size(); i++)
      expect_register(read_only[i], 32'd0, "read-only after a write");
    expect_register(12'h03C, 32'd0, "unmapped after a write");
    expect_register(12'hFFC, 32'd0, "unmapped after a write");

    // MAX_OFFSET width, strobes and address decode
    axi_write(R_MAX_OFFSET, 32'hFFFFFFFF);
    expect_register(R_MAX_OFFSET, 32'h0001FFFF, "MAX_OFFSET width");
    axi_write_strobe(R_MAX_OFFSET, 32'h00000034, 4'b0001, 0, ok);
    expect_register(R_MAX_OFFSET, 32'h0001FF34, "MAX_OFFSET byte 0");
    axi_write_strobe(R_MAX_OFFSET, 32'h00000000, 4'b0100, 1, ok);
    expect_register(R_MAX_OFFSET, 32'h0000FF34, "MAX_OFFSET byte 2, address first");
    axi_write_strobe(12'h006, 32'h00001200, 4'b0010, 2, ok);
    expect_register(12'h007, 32'h00001234, "MAX_OFFSET byte 1 through address bits 1:0, data first");
    max_offset = 17'h01234;
    axi_bready_delay = 3;
    axi_rready_delay = 3;
    axi_write(R_MAX_OFFSET, 32'h00008000);
    max_offset = 17'h08000;
    expect_register(R_MAX_OFFSET, 32'h00008000, "delayed bready and rready");
    axi_bready_delay = 0;
    axi_rready_delay = 0;

    // NEXT_STAMP write, read and use, with wrap
    axi_write(R_NEXT_STAMP, 32'hFFFFFFFE);
    expect_register(R_NEXT_STAMP, 32'hFFFFFFFE, "NEXT_STAMP");
    instrument_count = 2;
    insert_percent_moving = 100;
    insert_budget = 200;
    wait_ops_sent(2000);
    send_reference(make_reference(0, 3, 3));
    settle(3000, "stamp wrap");
    check_registers("after a scan");

    // write and read accepted in the same cycle
    axi_access(2, R_NEXT_STAMP, 32'h00500000, 4'hF, 0, "", value, ok, read_ok);
    if (!ok || !read_ok)
      fail("AXI write and read in the same cycle not both completed");
    if (value != next_stamp && value != 32'h00500000)
      fail($sformatf("read beside a NEXT_STAMP write returned %08x", value));
    next_stamp = 32'h00500000;
    expect_register(R_NEXT_STAMP, 32'h00500000, "after the write beside a read");

    // NEXT_STAMP written while requeues stream
    rq_mode = 1;
    rq_percent = 60;
    send_reference(make_reference(1, 4, 4));
    wait_cycles(60);
    while (rq_count == 0 || cycle - rq_last_cycle > 2)
      @(core_drive);
    axi_write(R_NEXT_STAMP, 32'h12340000);
    settle(4000, "stamp write while requeueing");
    check_registers("after a stamp write in a stream");

    // NEXT_STAMP with a requeue offered and waiting: the offered one keeps its stamp, the written value is next
    rq_mode = 2;
    send_reference(make_reference(1, 4, 4));
    wait_cycles(400);
    if (rq_valid !== 1'b1)
      fail("no requeue offered with the requeue port stopped");
    else if (rq_data[63:32] !== next_stamp)
      fail($sformatf("offered requeue has stamp %08x, expected %08x", rq_data[63:32], next_stamp));
    expect_register(R_NEXT_STAMP, next_stamp + 32'd1, "NEXT_STAMP with one requeue offered");
    axi_write(R_NEXT_STAMP, 32'h00700000);
    rq_mode = 0;
    settle(4000, "stamp write with a requeue offered");

    // rejections and the sticky register
    send_now(make_op(OP_ILLEGAL, 2, 1, '0), 1, 200);
    record = make_record(0, 1'b1);
    send_now(insert_op(3, 6, record), 2, 200);
    wait_cycles(10);
    expect_register(R_REJECT_COUNT, 32'd2, "two rejections");
    expect_register(R_REJECT_INFO, {1'b1, 19'd0, 4'd1, 2'd3, 3'd2, 3'd1}, "first rejection");
    axi_write(R_REJECT_INFO, 32'h7FFFFFFF);
    expect_register(R_REJECT_INFO, {1'b1, 19'd0, 4'd1, 2'd3, 3'd2, 3'd1}, "REJECT_INFO after writing 0 to bit 31");
    axi_write_strobe(R_REJECT_INFO, 32'h80000000, 4'b0111, 0, ok);
    expect_register(R_REJECT_INFO, {1'b1, 19'd0, 4'd1, 2'd3, 3'd2, 3'd1}, "REJECT_INFO without byte 3 strobe");
    axi_write_strobe(R_REJECT_INFO, 32'h80000000, 4'b1000, 0, ok);
    clear_reject_info();
    expect_register(R_REJECT_INFO, 32'd0, "REJECT_INFO cleared");
    axi_write_strobe(R_REJECT_COUNT, 32'h00000005, 4'b0001, 0, ok);
    reject_count = 32'd0;
    expect_register(R_REJECT_COUNT, 32'd0, "REJECT_COUNT cleared by any write");
    send_now(make_op(OP_MOVE, 4, 2, {112'd0, 8'd200, 8'd200}), 8, 200);
    wait_cycles(10);
    expect_register(R_REJECT_INFO, {1'b1, 19'd0, 4'd8, 2'd2, 3'd4, 3'd2}, "latched again after clear");

    // parity registers
    record = order(1, 2'd0, 1'b0, 0, 32'hFFFFFFFF);
    insert_now(6, 2, record, slot);
    wait_cycles(10);
    inject_fault(6, 2, 0, slot, 64'h0000000000000100);
    send_reference(make_reference(1, 2, 2));
    settle(3000, "parity register");
    expect_register(R_PARITY_COUNT, 32'd1, "one parity failure");
    expect_register(R_PARITY_INFO, {1'b1, 13'd0, 2'b01, 2'b00, 3'd6, 3'd2, 8'(slot)}, "parity failure latched");
    axi_write_strobe(R_PARITY_INFO, 32'h80000000, 4'b0111, 0, ok);
    expect_register(R_PARITY_INFO, {1'b1, 13'd0, 2'b01, 2'b00, 3'd6, 3'd2, 8'(slot)}, "PARITY_INFO without byte 3 strobe");
    clear_infos();
    check_registers("after clearing");
    send_now(cancel_op(6, 2, slot), 0, 200);

    // status while a scan waits on the requeue port
    rq_mode = 2;
    send_reference(make_reference(0, 5, 5));
    wait_references_sent(100);
    wait_cycles(20);
    axi_read(R_STATUS, value);
    if (value[3:0] != 4'd1 || value[4] != 1'b1)
      fail($sformatf("STATUS reads %08x with a scan waiting on the requeue port", value));
    rq_mode = 0;
    settle(3000, "status");
    axi_read(R_SCAN_WAIT, value);
    axi_read(R_SCAN_DRAIN, other);
    note($sformatf("last scan: wait %0d, drain %0d", value, other));
    check_registers("axi end");
  endtask

  // every rejection rule, with the lane state and the sticky register
  task automatic expect_rejection(ord_t op, int code, string what);
    int before_count;
    clear_infos();
    send_now(op, code, 300);
    wait_cycles(12);
    expect_register(R_REJECT_COUNT, code == 0 ? 32'd0 : 32'd1, what);
    if (code != 0)
      expect_register(R_REJECT_INFO, {1'b1, 19'd0, 4'(code), op.op, op.part, op.lane}, what);
    else
      expect_register(R_REJECT_INFO, 32'd0, what);
  endtask

  // the lane state must match the mirror: an order placed after the rejection lands where the mirror says
  task automatic probe_lane(int part, int lane, int instrument);
    record_t marker;
    record_t kept;
    int slot;
    marker = order(instrument, 2'd0, 1'b0, 0, 32'hFFFFFFFF);
    free_tail(part, lane);
    insert_now(part, lane, marker, slot);
    send_now(cancel_op(part, lane, slot), 0, 300);
    kept = order(instrument, 2'd0, 1'b0, 0, 32'hFFFFFFFF);
    free_tail(part, lane);
    insert_now(part, lane, kept, slot);
  endtask

  // a cancel of a dead slot, which changes nothing and takes one cycle of the order path
  function automatic ord_t idle_cancel(int part);
    for (int slot = SLOTS - 1; slot >= 0; slot--)
      if (!live[part][NL - 1][slot])
        return cancel_op(part, NL - 1, slot);
    return cancel_op(part, NL - 1, 0);
  endfunction

  // one report of a lane and kind in every partition, counted before the next
  int report_slot [NP][NL];

  task automatic report_step(int requester);
    int lane;
    int destination;
    int dead;
    lane = requester / 2;
    for (int part = 0; part < part_count; part++) begin
      destination = tail[part][lane];
      if (requester % 2 == 0) begin
        dead = (destination + SLOTS / 2) % SLOTS;
        if (live[part][lane][dead])
          fail($sformatf("slot %0d of lane %0d in partition %0d is live", dead, lane, part));
        send(move_op(part, lane, dead, destination, 32'd7), 8);
      end
      else begin
        send(move_op(part, lane, report_slot[part][lane], destination, next_seq()), 0);
        report_slot[part][lane] = destination;
      end
    end
    wait_ops_sent(300);
    wait_cycles(24);
    expect_register(R_REJECT_COUNT, reject_count, $sformatf("reports of lane %0d kind %0d", lane, requester % 2));
    expect_register(R_PARITY_COUNT, parity_low, $sformatf("reports of lane %0d kind %0d", lane, requester % 2));
  endtask

  // every lane and kind reports alone after every other; a failing record moved on gives a
  // parity report and a MOVE from a dead slot a rejection
  task automatic report_turns(int instrument);
    int slot;
    for (int part = 0; part < part_count; part++)
      for (int lane = 0; lane < lane_count; lane++) begin
        insert_now(part, lane, order(instrument, 2'd0, 1'b0, 0, 32'd2000), slot);
        report_slot[part][lane] = slot;
      end
    wait_cycles(10);
    for (int part = 0; part < part_count; part++)
      for (int lane = 0; lane < lane_count; lane++)
        inject_fault(part, lane, 0, report_slot[part][lane], 64'h0000000000000004);
    clear_infos();
    for (int first = 0; first < 2 * lane_count; first++)
      for (int second = 0; second < 2 * lane_count; second++) begin
        report_step(first);
        report_step(second);
      end
    for (int part = 0; part < part_count; part++)
      for (int lane = 0; lane < lane_count; lane++)
        send(cancel_op(part, lane, report_slot[part][lane]), 0);
    wait_ops_sent(300);
  endtask

  // a rejection that meets a stream of parity reports from its own partition: the report waits
  // for its turn and must keep the details of its own event
  task automatic busy_reports(int instrument);
    int first [NP][NL];
    int slot;
    for (int part = 0; part < part_count; part++)
      for (int lane = 0; lane < lane_count; lane++)
        first[part][lane] = tail[part][lane];
    for (int n = 0; n < run_length; n++)
      for (int part = 0; part < part_count; part++)
        for (int lane = 0; lane < lane_count; lane++)
          send(insert_op(part, lane, order(instrument, 2'd0, 1'b0, 0, 32'd2000)), 0);
    wait_ops_sent(2000);
    wait_cycles(10);
    for (int n = 0; n < run_length; n++)
      for (int part = 0; part < part_count; part++)
        for (int lane = 0; lane < lane_count; lane++)
          inject_fault(part, lane, 0, (first[part][lane] + n) % SLOTS, 64'h0000000000000001 << n);
    for (int part = 0; part < part_count; part++)
      for (int lane = 0; lane < lane_count; lane++)
        for (int delay = 22; delay < 22 + offset_count; delay++) begin
          clear_infos();
          send_reference(make_reference(instrument, 1, 1));
          wait_references_sent(100);
          wait_cycles(delay);
          slot = (tail[part][lane] + SLOTS / 2) % SLOTS;
          send_now(move_op(part, lane, slot, tail[part][lane], 32'd7), 8, 300);
          finish_scan(1000);
          wait_cycles(8);
          expect_register(R_REJECT_INFO, {1'b1, 19'd0, 4'd8, OP_MOVE, 3'(part), 3'(lane)},
                          $sformatf("rejection in lane %0d of partition %0d among parity reports", lane, part));
        end
    check_registers("rejections among parity reports");
    for (int n = 0; n < run_length; n++)
      for (int part = 0; part < part_count; part++)
        for (int lane = 0; lane < lane_count; lane++)
          send(cancel_op(part, lane, (first[part][lane] + n) % SLOTS), 0);
    wait_ops_sent(1000);
  endtask

  task automatic test_errors();
    record_t record;
    record_t corrupt;
    logic [127:0] image;
    ord_t op;
    int slot;
    int source;
    int corrupt_slot;
    int moved_slot;
    start_bench(20, 10);
    offset_span = 0;

    // codes 1 and 2
    expect_rejection(make_op(OP_ILLEGAL, 1, 0, '1), 1, "code 1");
    expect_rejection(make_op(OP_ILLEGAL, 1, 6, '1), 1, "code 1 beats 2");
    record = make_record(2, 1'b1);
    expect_rejection(insert_op(2, NL, record), 2, "code 2 insert");
    expect_rejection(cancel_op(5, 7, 3), 2, "code 2 cancel");
    expect_rejection(move_op(7, NL + 1, 0, 1, 32'd5), 2, "code 2 move");
    image = record_image(make_record(2, 1'b1));
    image[5] = ~image[5];
    expect_rejection(make_op(OP_INSERT, 2, 5, image), 2, "code 2 beats 3");
    probe_lane(2, 1, 2);

    // codes 3 to 6
    image = record_image(make_record(2, 1'b1));
    image[7] = ~image[7];
    expect_rejection(make_op(OP_INSERT, 2, 1, image), 3, "code 3 bank 0");
    image = record_image(make_record(2, 1'b1));
    image[100] = ~image[100];
    expect_rejection(make_op(OP_INSERT, 2, 1, image), 3, "code 3 bank 1");
    image = record_image(make_record(2, 1'b1));
    image[127] = ~image[127];
    expect_rejection(make_op(OP_INSERT, 2, 1, image), 3, "code 3 parity bit");
    record = make_record(2, 1'b1);
    record.reserved = 3'b100;
    image = record_image(record);
    image[90] = ~image[90];
    expect_rejection(make_op(OP_INSERT, 2, 1, image), 3, "code 3 beats 4");
    expect_rejection(make_op(OP_INSERT, 2, 1, record_image(record)), 4, "code 4");
    record.peg = 2'd3;
    expect_rejection(make_op(OP_INSERT, 2, 1, record_image(record)), 4, "code 4 beats 5");
    record = make_record(2, 1'b1);
    record.peg = 2'd3;
    record.offset = 16'h8000;
    axi_write(R_MAX_OFFSET, 32'd100);
    max_offset = 17'd100;
    wait_cycles(4);
    expect_rejection(make_op(OP_INSERT, 2, 1, record_image(record)), 5, "code 5 beats 6");
    record = make_record(2, 1'b1);
    record.offset = 16'(-101);
    expect_rejection(insert_op(2, 1, record), 6, "code 6 at -101");
    record = make_record(2, 1'b1);
    record.offset = 16'd101;
    expect_rejection(insert_op(2, 1, record), 6, "code 6 at 101");
    record = make_record(2, 1'b1);
    record.offset = 16'(-100);
    expect_rejection(insert_op(2, 1, record), 0, "offset -100 accepted");
    // Only an INSERT that passes the top's checks raises OFFSET_BOUND: the
    // rejected offsets of 32768 and 101 above, which went through both skid
    // slots, must have left it at what the accepted INSERTs raised it to.
    expect_register(R_OFFSET_BOUND, {15'd0, offset_bound}, "W after rejected large offsets");
    axi_write(R_MAX_OFFSET, 32'd32767);
    max_offset = 17'd32767;
    wait_cycles(4);
    record = make_record(2, 1'b1);
    record.offset = 16'h8000;
    expect_rejection(insert_op(2, 1, record), 6, "code 6 at -32768");
    axi_write(R_MAX_OFFSET, 32'h00008000);
    max_offset = 17'h08000;
    wait_cycles(4);
    record = make_record(2, 1'b1);
    record.offset = 16'h8000;
    expect_rejection(insert_op(2, 1, record), 0, "-32768 accepted at 32768");
    expect_register(R_OFFSET_BOUND, 32'h00008000, "W after -32768");
    probe_lane(2, 1, 2);

    // code 7: wrap lane (1, 2) with one resting order at slot 0
    record = order(3, 2'd0, 1'b0, 0, 32'hFFFFFFFF);
    insert_now(1, 2, record, slot);
    for (int n = 1; n < SLOTS; n++) begin
      send(insert_op(1, 2, make_record(3, 1'b0)), 0);
      send(cancel_op(1, 2, n), 0);
    end
    wait_ops_sent(3000);
    axi_write(R_MAX_OFFSET, 32'd100);
    max_offset = 17'd100;
    wait_cycles(4);
    record = make_record(3, 1'b1);
    record.offset = 16'd101;
    expect_rejection(insert_op(1, 2, record), 6, "code 6 beats 7");
    axi_write(R_MAX_OFFSET, 32'h00008000);
    max_offset = 17'h08000;
    wait_cycles(4);
    expect_rejection(insert_op(1, 2, make_record(3, 1'b1)), 7, "code 7");
    send_now(move_op(1, 2, 0, 1, ring_seq[1][2][0]), 0, 300);
    probe_lane(1, 2, 3);

    // codes 8 and 9, same slot and ignored payload bits
    record = order(3, 2'd0, 1'b0, 0, 32'hFFFFFFFF);
    insert_now(4, 0, record, slot);
    insert_now(4, 0, make_record(3, 1'b1), source);
    expect_rejection(move_op(4, 0, 200, tail[4][0], 32'd7), 8, "code 8");
    expect_rejection(move_op(4, 0, slot, source, 32'd7), 9, "code 9");
    expect_rejection(move_op(4, 0, slot, slot, 32'd7), 9, "code 9 on itself");
    expect_rejection(move_op(4, 0, 201, 201, 32'd7), 8, "code 8 on itself");
    op = cancel_op(4, 0, 150);
    op.payload[127:8] = '1;
    expect_rejection(op, 0, "cancel of a dead slot, stray payload bits");
    op = move_op(4, 0, source, tail[4][0], next_seq());
    op.payload[127:48] = '1;
    expect_rejection(op, 0, "move with stray payload bits");
    probe_lane(4, 0, 3);
    send_reference(make_reference(3, 7, 7));
    settle(3000, "rejections");
    check_registers("rejections");

    // R11: a skipped record in each bank and in both, then a dead one
    clear_infos();
    corrupt = order(4, 2'd0, 1'b0, 0, 32'hFFFFFFFF);
    insert_now(3, 1, corrupt, corrupt_slot);
    insert_now(3, 1, order(4, 2'd0, 1'b0, 0, 32'hFFFFFFFF), slot);
    wait_cycles(10);
    inject_fault(3, 1, 1, corrupt_slot, 64'h0000000000000200);
    send_reference(make_reference(4, 3, 3));
    settle(3000, "parity bank 1");
    expect_register(R_PARITY_COUNT, 32'd1, "parity bank 1");
    expect_register(R_PARITY_INFO, {1'b1, 13'd0, 2'b10, 2'b00, 3'd3, 3'd1, 8'(corrupt_slot)}, "parity bank 1");
    clear_infos();
    inject_fault(3, 1, 0, slot, 64'h0000000000000003);
    inject_fault(3, 1, 0, corrupt_slot, 64'h0000000000010000);
    send_reference(make_reference(4, 3, 3));
    settle(3000, "parity both banks");
    expect_register(R_PARITY_COUNT, 32'd1, "parity both banks and an even flip");
    expect_register(R_PARITY_INFO, {1'b1, 13'd0, 2'b11, 2'b00, 3'd3, 3'd1, 8'(corrupt_slot)}, "parity both banks");
    check_registers("parity");

    // S6: a MOVE of the corrupted record keeps it failing
    clear_infos();
    moved_slot = tail[3][1];
    send_now(move_op(3, 1, corrupt_slot, moved_slot, next_seq()), 0, 300);
    wait_cycles(20);
    expect_register(R_PARITY_COUNT, 32'd1, "MOVE of a corrupted record");
    expect_register(R_PARITY_INFO, {1'b1, 13'd0, 2'b11, 2'b00, 3'd3, 3'd1, 8'(corrupt_slot)}, "MOVE source reported");
    clear_infos();
    send_reference(make_reference(4, 3, 3));
    settle(3000, "moved corrupted record");
    expect_register(R_PARITY_COUNT, 32'd1, "copy still fails");
    expect_register(R_PARITY_INFO, {1'b1, 13'd0, 2'b11, 2'b00, 3'd3, 3'd1, 8'(moved_slot)}, "copy reported at its slot");

    // a dead slot is not checked
    clear_infos();
    send_now(cancel_op(3, 1, moved_slot), 0, 300);
    send_reference(make_reference(4, 3, 3));
    settle(3000, "dead corrupted record");
    expect_register(R_PARITY_COUNT, 32'd0, "dead corrupted slot");
    check_registers("dead corrupted record");

    // error reports of each lane and kind in turn, then under load
    report_turns(9);
    check_registers("reports in turn");
    busy_reports(10);
    check_registers("errors end");
  endtask

  // traffic for the reset runs
  task automatic start_traffic();
    instrument_count = 4;
    insert_percent_moving = 50;
    traffic_percent = 60;
    cancel_percent = 20;
    query_percent = 20;
    rq_mode = 1;
    rq_percent = 70;
  endtask

  task automatic reference_stream(int count, int low, int high);
    for (int n = 0; n < count; n++) begin
      send_reference(random_reference());
      wait_cycles($urandom_range(low, high));
    end
  endtask

  // A scan in flight and an order op taken in the last cycle, for a reset that follows at the next drive: a
  // reference accepted at least after_reference cycles before, and ops taken again behind it.
  task automatic wait_in_flight(int after_reference);
    int start;
    int accepted;
    start = cycle;
    forever begin
      send_reference(random_reference());
      wait_references_sent(2000);
      accepted = ref_accept_cycle;
      while (cycle - accepted < after_reference + 20) begin
        if (cycle - accepted >= after_reference && cycle == ord_accept_cycle)
          return;
        @(core_drive);
      end
      if (cycle - start > 4000) begin
        fail("no order op taken while a scan was in flight");
        return;
      end
      wait_cycles(200);
    end
  endtask

  // both resets from the same rising edge, each for the bench's length
  task automatic pulse_both_resets();
    @(cfg_drive);
    core_reset_fall();
    cfg_reset_fall();
    fork
      begin
        repeat (core_reset_length - 1) @(core_drive);
        core_reset_high();
      end
      begin
        repeat (cfg_reset_length - 1) @(cfg_drive);
        cfg_reset_high();
      end
    join
  endtask

  // An order op, a reference and a query wait at the ports from the model's core reset on, so that each is taken
  // in the first cycle in which the readies are high. Runs beside the reset.
  task automatic offer_first_access();
    record_t record;
    wait (core_model_reset_due);
    while (core_model_reset_due)
      @(core_drive);
    record = make_record($urandom_range(0, instrument_count - 1), 1'b1);
    send(insert_op($urandom_range(0, NP - 1), $urandom_range(0, NL - 1), record), 0);
    send_reference(random_reference());
    query_plan.push_back(random_query());
  endtask

  // runs beside the reset
  task automatic expect_first_access(string what);
    int first;
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    @(core_drive);
    while (first_ready_after_reset < 0 && cycle - core_high_at < 60)
      @(core_drive);
    first = core_high_at + first_ready_after_reset;
    if (first_ready_after_reset < 0)
      fail($sformatf("%s: readies still low 60 cycles after the core reset", what));
    else if (ord_accept_cycle != first || ref_accept_cycle != first || hz_accept_cycle != first)
      fail($sformatf("%s: readies high from cycle %0d, but order op taken in %0d, reference in %0d, query in %0d", what,
                     first, ord_accept_cycle, ref_accept_cycle, hz_accept_cycle));
    else
      note($sformatf("%s: order op, reference and query taken in cycle %0d, the first with the readies high", what, first));
  endtask

  // A NEXT_STAMP write that starts in the first cfg_clk cycle after the core reset ends. The server drives a
  // request at the second cfg_clk drive after it is queued, so the write is queued on a core drive between cfg
  // drives, three core drives ahead of the first cfg drive at or after the release. The model takes the write when
  // it completes, which also holds for a reset shorter than the model's own reset delay. Runs beside the reset.
  task automatic stamp_write_at_core_release(logic [31:0] value);
    int release_drive;
    int queue_drive;
    bit ok;
    realtime released;
    realtime started;
    wait (core_rst_n === 1'b0);
    release_drive = core_reset_length + ((cfg_clk ^ core_reset_length[0]) ? 0 : 1);
    queue_drive = release_drive - 3;
    fork
      begin
        repeat (queue_drive) @(core_drive);
        axi_write_strobe(R_NEXT_STAMP, value, 4'hF, 0, ok);
        if (!ok)
          fail("NEXT_STAMP write after the core reset got no response");
        stamp_write(value);
        stamp_write_done(rq_valid === 1'b1);
      end
      begin
        wait (core_rst_n === 1'b1);
        released = $realtime;
        wait (axi_awvalid === 1'b1);
        started = $realtime;
      end
    join
    if (queue_drive < 1)
      note($sformatf("a core reset of %0d cycles is too short to aim the NEXT_STAMP write, which started %.3f ns after it",
                     core_reset_length, started - released));
    else if (started < released || started - released > period_ns * 1.5)
      fail($sformatf("NEXT_STAMP write started %.3f ns after the core reset ended, not in the first cfg_clk cycle",
                     started - released));
    else
      note($sformatf("NEXT_STAMP write started %.3f ns after the core reset ended", started - released));
  endtask

  // An AXI4-Lite access queued on the core drive after the cfg reset ends. The server drives it one cfg_clk cycle
  // later, so it must be taken in the first cycle in which the readies are high again after the reset. Runs beside
  // the reset.
  task automatic access_at_cfg_release(int kind, logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] unused;
    bit ok;
    bit read_ok;
    bit read;
    bit seen_low;
    int samples;
    int ready_at;
    int taken_at;
    read = kind == 1 || kind == 3;
    wait (cfg_rst_n === 1'b0);
    wait (cfg_rst_n === 1'b1);
    seen_low = (read ? axi_arready : axi_awready) !== 1'b1;
    @(core_drive);
    ready_at = 0;
    taken_at = 0;
    samples = 0;
    fork
      axi_access(kind, address, data, 4'hF, 0, what, unused, ok, read_ok);
      while (taken_at == 0 && samples < 40) begin
        @(cfg_sample);
        samples++;
        if ((read ? axi_arready : axi_awready) !== 1'b1)
          seen_low = 1'b1;
        else if (seen_low && ready_at == 0)
          ready_at = samples;
        if (read ? (axi_arvalid && axi_arready === 1'b1) : (axi_awvalid && axi_awready === 1'b1))
          taken_at = samples;
      end
    join
    if (taken_at == 0 || taken_at != ready_at)
      fail($sformatf("%s: readies high again in cfg cycle %0d after the cfg reset, access taken in cycle %0d", what,
                     ready_at, taken_at));
    else
      note($sformatf("%s: taken in cfg cycle %0d after the cfg reset, the first with the readies high", what, taken_at));
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    bit ok;
    power_up(1'b1);
    insert_budget = 1000;
    instrument_count = 4;
    wait_ops_sent(4000);
    start_traffic();
    reference_stream(3, 100, 200);

    // in mid-traffic, with first accesses meeting the end of the reset
    wait_in_flight(10);
    fork
      pulse_core_reset(core_reset_length);
      offer_first_access();
      stamp_write_at_core_release(32'h00001234);
      expect_first_access("core reset in traffic");
    join
    reference_stream(4, 80, 200);

    // a longer reset, with a write and a read of core registers inside it
    fork
      pulse_core_reset(24);
      begin
        wait_cycles(3);
        axi_write_strobe(R_NEXT_STAMP, 32'h00005678, 4'hF, 0, ok);
        if (!ok)
          fail("NEXT_STAMP write in core reset got no response");
        if (core_rst_n)
          note("NEXT_STAMP write completed after the core reset, not a test of a write in reset");
        axi_read(R_STATUS, value);
        if (value[8] !== 1'b1)
          fail($sformatf("STATUS reads %08x in core reset", value));
      end
    join
    wait_ready(60);

    // longer reset while scans run
    fork
      pulse_core_reset(20);
      begin
        wait_cycles(25);
        send_reference(random_reference());
      end
    join
    wait_ready(60);
    reference_stream(3, 80, 200);
    settle(8000, "after core resets");
    check_registers("after core resets");

    // R6: from idle with gates closed, every ring must come back empty
    wait_cycles(300);
    fresh_core();
    for (int instrument = 0; instrument < 4; instrument++)
      send_reference(random_reference());
    settle(4000, "rings after idle reset");
    if (requeue_count != 32'd0)
      fail("requeues after a core reset from idle");
    check_registers("after idle reset");
  endtask

  task automatic wide_insert_at_cfg_release();
    record_t record;
    int part;
    int lane;
    wait (cfg_rst_n === 1'b0);
    wait (cfg_rst_n === 1'b1 && !cfg_model_reset_due);
    record = make_record($urandom_range(0, instrument_count - 1), 1'b1);
    record.offset = 16'd1000;
    part = $urandom_range(0, NP - 1);
    lane = $urandom_range(0, NL - 1);
    send(insert_op(part, lane, record), 0);
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    logic [31:0] old_stamp;
    bit ok;
    power_up(1'b1);
    insert_budget = 800;
    instrument_count = 4;
    wait_ops_sent(4000);
    axi_write(R_MAX_OFFSET, 32'd200);
    max_offset = 17'd200;
    start_traffic();
    reference_stream(2, 100, 200);

    // in mid-traffic, from the edge that takes a read, then MAX_OFFSET read in the first cycle that the readies
    // allow, and an INSERT wider than the old MAX_OFFSET offered as the reset ends
    wait_in_flight(10);
    fork
      axi_try_read(R_SCAN_COUNT, value, ok);
      begin
        do
          @(cfg_sample);
        while (!(axi_arvalid && axi_arready === 1'b1));
        pulse_cfg_reset(cfg_reset_length);
      end
      access_at_cfg_release(3, R_MAX_OFFSET, 32'h00008000, "first read after cfg reset");
      wide_insert_at_cfg_release();
    join
    reference_stream(3, 80, 200);

    // with a NEXT_STAMP write in flight: applied once or dropped, never late
    settle(8000, "before the stamp writes");
    for (int offset = 0; offset < 6; offset++) begin
      old_stamp = next_stamp;
      fork
        begin
          axi_write_strobe(R_NEXT_STAMP, 32'h00A00000 + 32'(offset), 4'hF, 0, ok);
        end
        begin
          repeat (offset) @(cfg_drive);
          pulse_cfg_reset(cfg_reset_length);
        end
      join
      wait_cycles(4);
      axi_read(R_NEXT_STAMP, value);
      if (value != old_stamp && value != 32'h00A00000 + 32'(offset))
        fail($sformatf("NEXT_STAMP %08x after a cfg reset at offset %0d, expected %08x or %08x", value, offset, old_stamp,
                       32'h00A00000 + offset));
      wait_cycles(30);
      expect_register(R_NEXT_STAMP, value, "NEXT_STAMP stable after cfg reset");
      next_stamp = value;
    end

    // a NEXT_STAMP write in the first cycle that the readies allow
    fork
      pulse_cfg_reset(cfg_reset_length);
      access_at_cfg_release(4, R_NEXT_STAMP, 32'h00B00000, "first write after cfg reset");
    join
    start_traffic();
    reference_stream(3, 80, 200);
    settle(8000, "after cfg resets");
    check_registers("after cfg resets");

    // After that write the request toggle is high and acknowledged, and requeues have moved NEXT_STAMP on. The
    // reset clears the request, so the core must still see the cfg reset when its acknowledge copy follows,
    // or it applies the old write again.
    if (requeue_count == 32'd0)
      fail("no requeue moved NEXT_STAMP on before the last cfg reset");
    pulse_cfg_reset(cfg_reset_length);
    wait_cycles(8);
    check_registers("after a cfg reset behind a core-register write");
  endtask

  // One NEXT_STAMP write with a reset landing a number of core cycles after its start. A write that the core
  // reset alone meets takes effect only if it was accepted in the last cycle of that reset, as the interface
  // states, so the write's acceptance and the reset input at the next core_clk edge are observed.
  task automatic reset_in_transfer(int mode, int offset);
    logic [31:0] value;
    logic [31:0] written_value;
    logic [31:0] old_stamp;
    bit ok;
    bit taken_low;
    bit taken_late;
    written_value = 32'h00C00000 + 32'(mode * 256 + offset);
    old_stamp = next_stamp;
    taken_late = 1'b0;
    fork
      begin
        axi_write_strobe(R_NEXT_STAMP, written_value, 4'hF, 0, ok);
      end
      begin
        repeat (offset + 1) @(core_drive);
        fork
          if (mode != 2)
            pulse_core_reset(core_reset_length);
          if (mode != 1)
            pulse_cfg_reset(cfg_reset_length);
        join
      end
      begin
        do
          @(cfg_sample);
        while (!(axi_awvalid && axi_awready === 1'b1) && !(cfg_quiet || !cfg_rst_n));
        taken_low = axi_awvalid && axi_awready === 1'b1 && !core_rst_n;
        @(core_sample);
        taken_late = taken_low && core_rst_n;
      end
    join
    wait_ready(60);
    wait_cycles(4);
    axi_read(R_NEXT_STAMP, value);
    if (mode == 1 && taken_late && value != written_value)
      fail($sformatf("NEXT_STAMP %08x after a write taken in the last cycle of a core reset, expected %08x", value, written_value));
    if (mode == 1 && !taken_late && value != 32'd0)
      fail($sformatf("NEXT_STAMP %08x after core reset %0d cycles into a write, expected 0", value, offset));
    if (mode == 0 && value != 32'd0)
      fail($sformatf("NEXT_STAMP %08x after both resets %0d cycles into a write, expected 0", value, offset));
    if (mode == 2 && value != old_stamp && value != written_value)
      fail($sformatf("NEXT_STAMP %08x after a cfg reset %0d cycles into a write, expected %08x or %08x", value, offset, old_stamp, written_value));
    if (mode == 1 && taken_late)
      note($sformatf("write taken in the last cycle of the core reset %0d cycles into it, NEXT_STAMP %08x", offset, value));
    wait_cycles(24);
    expect_register(R_NEXT_STAMP, value, "NEXT_STAMP stable after the reset");
    next_stamp = value;
  endtask

  task automatic test_reset_both();
    int response_cycles;
    int start;
    power_up(1'b0);
    check_registers("after both resets from the start state");
    insert_budget = 600;
    instrument_count = 4;
    wait_ops_sent(3000);
    axi_write(R_MAX_OFFSET, 32'd300);
    max_offset = 17'd300;
    start_traffic();
    reference_stream(2, 100, 200);

    // in mid-traffic from the same edge, with first accesses on both sides
    wait_in_flight(10);
    fork
      pulse_both_resets();
      offer_first_access();
      access_at_cfg_release(3, R_MAX_OFFSET, 32'h00008000, "first read after both resets");
      expect_first_access("both resets in traffic");
    join
    reference_stream(2, 100, 200);
    settle(6000, "after both resets in traffic");
    check_registers("after both resets in traffic");

    // length of the transfer between the clocks
    start = cycle;
    axi_write(R_NEXT_STAMP, 32'h00000100);
    response_cycles = cycle - start;
    note($sformatf("NEXT_STAMP write took %0d core cycles", response_cycles));
    for (int offset = 0; offset <= response_cycles + 2; offset++)
      for (int mode = 0; mode < 3; mode++)
        reset_in_transfer(mode, offset);

    // the engine still works, with stamps from the last value
    insert_budget = 200;
    wait_ops_sent(2000);
    reference_stream(3, 50, 150);
    settle(4000, "after transfer resets");
    check_registers("reset_both end");
  endtask

  // scan cycles of the last completed scan against the goal
  task automatic expect_scan_cycles(string what, bit allow_deferral);
    logic [31:0] value;
    axi_read(R_SCAN_CYCLES, value);
    note($sformatf("%s: SCAN_CYCLES %0d, deferral %0d", what, value[15:0], value[31]));
    if (value[31] && !allow_deferral)
      fail($sformatf("%s: a lane deferred", what));
    if (value[15:0] > SCAN_GOAL)
      fail($sformatf("%s: scan took %0d cycles, goal %0d", what, value[15:0], SCAN_GOAL));
  endtask

  // a live moving buy of the instrument at or beyond a ring position
  function automatic int late_mover(int part, int lane, int instrument, int position);
    record_t record;
    int slot;
    for (int step = SLOTS - 1; step >= position; step--) begin
      slot = wrapped[part][lane] ? (tail[part][lane] + step) % SLOTS : step;
      if (!live[part][lane][slot])
        continue;
      record = image_record({bank1[part][lane][slot], bank0[part][lane][slot]});
      if (record.instrument == 8'(instrument) && !record.side && record.limit == 32'hFFFFFFFF)
        return slot;
    end
    fail($sformatf("no moving order beyond ring position %0d in lane %0d of partition %0d", position, lane, part));
    return 0;
  endfunction

  // wait for every planned reference to complete, polling SCAN_COUNT back to back
  task automatic finish_scan(int limit);
    logic [31:0] count;
    int start;
    start = cycle;
    wait_ops_sent(limit);
    wait_references_sent(limit);
    forever begin
      axi_read(R_SCAN_COUNT, count);
      observe_scan_count(count, cycle);
      if (int'(count) >= scans_since_reset())
        break;
      if (cycle - start > limit) begin
        fail($sformatf("%0d scans of %0d completed after %0d cycles", count, scans_since_reset(), limit));
        break;
      end
    end
  endtask

  function automatic int last_phase_count(int part, int lane);
    if (lane_passes[part][lane].size() == 0)
      return 0;
    return lane_passes[part][lane][$].phase_count;
  endfunction

  // Design review case S5 and the deferred phase. The lower lane holds count_low orders that
  // do not move, the upper lane count_high orders, those marked in moving moved by the
  // reference, with sequences above every order of the lower lane, so that the upper lane's
  // moved orders wait for the lower lane's end marker. Sequences are given from first_seq, lower
  // lane first, so that both lanes fill together. The first shift slots of the upper lane are
  // then cancelled and written again, which puts its ring start at slot shift of a wrapped ring.
  int lower_lane = 0;
  int upper_lane = 1;

  task automatic separated_rings(int part, int count_low, int count_high, int shift, logic [31:0] first_seq, int instrument,
                                 logic [255:0] moving);
    record_t record;
    int total;
    fresh_core();
    total = count_low > count_high ? count_low : count_high;
    seq_counter = first_seq + 32'(count_low + count_high + shift);
    for (int n = 0; n < total; n++) begin
      if (n < count_low) begin
        record = order(instrument, 2'd0, 1'b0, 0, 32'd2000);
        record.seq = first_seq + 32'(n);
        send(make_op(OP_INSERT, part, lower_lane, record_image(record)), 0);
      end
      if (n < count_high) begin
        record = order(instrument, 2'd0, 1'b0, 0, moving[n] ? 32'hFFFFFFFF : 32'd2000);
        record.seq = first_seq + 32'(count_low + n);
        send(make_op(OP_INSERT, part, upper_lane, record_image(record)), 0);
      end
    end
    for (int n = 0; n < shift; n++)
      send(cancel_op(part, upper_lane, n), 0);
    for (int n = 0; n < shift; n++) begin
      record = order(instrument, 2'd0, 1'b0, 0, 32'hFFFFFFFF);
      record.seq = first_seq + 32'(count_low + count_high + n);
      send(make_op(OP_INSERT, part, upper_lane, record_image(record)), 0);
    end
    wait_ops_sent(4000);
    wait_cycles(32);
  endtask

  // the deferred reads of the upper lane's first pass since the reset: every moved order from the first
  // deferred one on, one a cycle, the first of them three cycles after the end token leaves, which
  // is nine cycles after the last main read; moving is by ring position
  function automatic void expect_phase(int part, logic [255:0] moving, string what);
    pass_record_t record;
    int count;
    if (lane_passes[part][upper_lane].size() == 0) begin
      fail($sformatf("%s: no pass of lane %0d of partition %0d seen", what, upper_lane, part));
      return;
    end
    record = lane_passes[part][upper_lane][0];
    count = 0;
    if (record.phase_count > 0)
      for (int position = record.phase_start; position < record.reads; position++)
        count += int'(moving[position]);
    note($sformatf("%s: %0d main reads, %0d deferred reads from ring position %0d, in cycles %0d to %0d after the last main read",
                   what, record.reads, record.phase_count, record.phase_start, record.phase_first - record.last,
                   record.phase_last - record.last));
    if (record.phase_count != count)
      fail($sformatf("%s: %0d deferred reads from ring position %0d, expected %0d", what, record.phase_count, record.phase_start,
                     count));
    if (record.phase_count > 0 && record.phase_last - record.phase_first + 1 != record.phase_count)
      fail($sformatf("%s: %0d deferred reads over %0d cycles, expected one a cycle", what, record.phase_count,
                     record.phase_last - record.phase_first + 1));
    if (record.phase_count > 0 && record.phase_first - record.last != 9)
      fail($sformatf("%s: first deferred read %0d cycles after the last main read, expected 9", what, record.phase_first - record.last));
  endfunction

  task automatic expect_first_scan(logic [31:0] expected_cycles, string what);
    logic [31:0] count;
    logic [31:0] value;
    logic [31:0] tag;
    int start;
    start = cycle;
    do begin
      axi_read(R_SCAN_COUNT, count);
      if (cycle - start > 4000) begin
        fail($sformatf("%s: no scan completed", what));
        return;
      end
    end while (count == 32'd0);
    axi_read(R_SCAN_CYCLES, value);
    axi_read(R_SCAN_COUNT, count);
    note($sformatf("%s: SCAN_CYCLES %0d, deferral %0d", what, value[15:0], value[31]));
    if (count != 32'd1)
      fail($sformatf("%s: a second scan completed before SCAN_CYCLES of the first was read", what));
    if (value !== expected_cycles)
      fail($sformatf("%s: SCAN_CYCLES %08x, expected %08x", what, value, expected_cycles));
  endtask

  // S5 itself: 200 orders in each lane of partition 7; the reads end in 200 cycles plus fill, and
  // lane 1 reads its deferred orders again at one a cycle. The requeue MOVEs flow meanwhile, so
  // the lane's queue fills and holds a fifth MOVE, and a second reference waits in the scan queue.
  // One deferred order fails parity between its two reads, and is reported and skipped.
  task automatic separated_ranges(int instrument);
    int unsigned upset;
    int held_cycles;
    int ref_cycle;
    bit counting;
    separated_rings(7, 200, 200, 0, seq_counter, instrument, '1);
    upset = handle_at(7, 1, 150);
    send_reference(make_reference(instrument, 4, 4));
    wait_references_sent(100);
    ref_cycle = ref_accept_cycle;
    held_cycles = 0;
    counting = 1'b1;
    fork
      while (counting) begin
        @(core_drive);
        if (ord_valid && ord_ready !== 1'b1)
          held_cycles++;
      end
    join_none
    while (cycle < ref_cycle + 230)
      @(core_drive);
    inject_fault(7, 1, 0, 150, 64'h0000000000000002);
    release_order(upset);
    forbid(upset);
    count_parity(upset, 7, 1, 150, 2'b01);
    send_reference(make_reference(instrument + 100, 4, 4));
    expect_first_scan({1'b1, 15'd0, 16'(200 + PASS_FILL + BROADCAST)}, "separated sequence ranges");
    expect_phase(7, '1, "separated sequence ranges");
    if (lane_passes[7][1][0].phase_count == 0)
      fail("separated sequence ranges: lane 1 deferred nothing");
    settle(4000, "separated sequence ranges");
    counting = 1'b0;
    check_registers("separated sequence ranges");
    note($sformatf("separated sequence ranges: order ops waited %0d cycles on ord_ready", held_cycles));
    if (held_cycles == 0)
      fail("separated sequence ranges: the requeue MOVEs for the deferring lane never filled its queue");
  endtask

  // a small S5 with each lane of every partition as the deferring one, below its node partner:
  // its deferred reads from ring position 8 or so run across two slot groups at one a cycle
  task automatic deferral_in_every_lane(int instrument);
    for (int part = 0; part < part_count; part++)
      for (int lane = 0; lane < lane_count; lane++) begin
        if ((lane ^ 1) >= NL)
          continue;
        upper_lane = lane;
        lower_lane = lane ^ 1;
        separated_rings(part, 48, 48, 0, seq_counter, instrument, '1);
        hold_requeue_moves = 1'b1;
        send_reference(make_reference(instrument, 4, 4));
        expect_first_scan({1'b1, 15'd0, 16'(48 + PASS_FILL + BROADCAST)}, $sformatf("lane %0d of partition %0d deferring", lane, part));
        expect_phase(part, '1, $sformatf("lane %0d of partition %0d deferring", lane, part));
        requeue_moves.delete();
        hold_requeue_moves = 1'b0;
        settle(1000, "deferral in every lane");
      end
    lower_lane = 0;
    upper_lane = 1;
  endtask

  // the largest deferral: full rings in partition 3, lane 1 wrapped with its ring start at slot
  // 10, so that its 250 deferred orders run across slot 255 to slot 0, and sequences that wrap
  // past 2^32 among them; one deferred order is cancelled in the main pass after its first read,
  // one in the middle of the phase and the last three during the phase
  task automatic full_deferral(int instrument);
    int unsigned handles [5];
    int positions [5];
    int ref_cycle;
    positions = '{100, 200, 253, 254, 255};
    separated_rings(3, 256, 256, 10, 32'hFFFFFE80, instrument, '1);
    foreach (positions[i])
      handles[i] = handle_at(3, 1, (10 + positions[i]) % SLOTS);
    hold_requeue_moves = 1'b1;
    send_reference(make_reference(instrument, 4, 4));
    wait_references_sent(100);
    ref_cycle = ref_accept_cycle;
    wait_cycles(115);
    send_now(cancel_op(3, 1, (10 + positions[0]) % SLOTS), 0, 50);
    while (cycle < ref_cycle + 300)
      @(core_drive);
    for (int i = 1; i < 5; i++)
      send(cancel_op(3, 1, (10 + positions[i]) % SLOTS), 0);
    wait_ops_sent(50);
    foreach (handles[i])
      forbid(handles[i]);
    expect_first_scan({1'b1, 15'd0, 16'(256 + PASS_FILL + BROADCAST)}, "full rings");
    expect_phase(3, '1, "full rings");
    if (lane_passes[3][1][0].phase_start > 16)
      fail($sformatf("full rings: lane 1 deferred only from ring position %0d", lane_passes[3][1][0].phase_start));
    requeue_moves.delete();
    hold_requeue_moves = 1'b0;
    settle(4000, "full rings");
  endtask

  // one moved order in every group of 16 slots, so that each deferred read crosses a group
  task automatic sparse_deferral(int instrument);
    logic [255:0] moving;
    for (int n = 0; n < SLOTS; n++)
      moving[n] = (n % 16 == 7);
    separated_rings(5, 256, 256, 0, seq_counter, instrument, moving);
    hold_requeue_moves = 1'b1;
    send_reference(make_reference(instrument, 4, 4));
    expect_first_scan({1'b1, 15'd0, 16'(256 + PASS_FILL + BROADCAST)}, "one moved order a group");
    expect_phase(5, moving, "one moved order a group");
    if (last_phase_count(5, 1) < 8)
      fail($sformatf("one moved order a group: only %0d deferred reads", last_phase_count(5, 1)));
    requeue_moves.delete();
    hold_requeue_moves = 1'b0;
    settle(2000, "one moved order a group");
  endtask

  // moved orders in every other group of 16 slots, so that an empty group lies between every two
  // groups that the walk reads again, and the walk must skip it without a cycle
  task automatic group_gaps(int instrument);
    logic [255:0] moving;
    for (int parity = 0; parity < 2; parity++) begin
      for (int n = 0; n < SLOTS; n++)
        moving[n] = ((n / 16) % 2 == parity);
      separated_rings(5, 256, 256, 0, seq_counter, instrument, moving);
      hold_requeue_moves = 1'b1;
      send_reference(make_reference(instrument, 4, 4));
      expect_first_scan({1'b1, 15'd0, 16'(256 + PASS_FILL + BROADCAST)}, $sformatf("moved orders in groups of parity %0d", parity));
      expect_phase(5, moving, $sformatf("moved orders in groups of parity %0d", parity));
      requeue_moves.delete();
      hold_requeue_moves = 1'b0;
      settle(2000, "moved orders in every other group");
    end
  endtask

  // the output FIFO filling at each of the last exits of lane 1's main pass: its last moved
  // orders, one to eight of them, wait behind lane 0, whose pass is longer; the end marker must
  // follow every one of them
  task automatic late_deferral(int instrument);
    logic [255:0] moving;
    logic [31:0] value;
    for (int count = 1; count <= 8; count++) begin
      moving = '0;
      for (int n = 20 - count; n < 20; n++)
        moving[n] = 1'b1;
      separated_rings(2, 30, 20, 0, seq_counter, instrument, moving);
      hold_requeue_moves = 1'b1;
      send_reference(make_reference(instrument, 4, 4));
      finish_scan(1000);
      axi_read(R_SCAN_CYCLES, value);
      note($sformatf("last %0d orders moved: SCAN_CYCLES %0d, deferral %0d, %0d deferred reads", count, value[15:0], value[31],
                     last_phase_count(2, 1)));
      if (value[15:0] != 16'(30 + PASS_FILL + BROADCAST))
        fail($sformatf("last %0d orders moved: SCAN_CYCLES %08x, expected %0d", count, value, 30 + PASS_FILL + BROADCAST));
      expect_phase(2, moving, $sformatf("last %0d orders moved", count));
      requeue_moves.delete();
      hold_requeue_moves = 1'b0;
      settle(1000, "late deferral");
    end
  endtask

  // a cancel accepted in cycle t reaches the lane in t + 7, and the deferred order whose second
  // read the macro shows in bench cycle r (issued in r - 3, entering the FIFO at the end of
  // r + 2) is dropped for t <= r - 6 and requeued for t >= r - 5; the same rings are run again
  // with the cancel in each cycle around that bound
  task automatic cancel_at_second_read(int instrument);
    pass_record_t record;
    int unsigned handle;
    int target;
    int offset;
    int ref_cycle;
    int accepted;
    int dropped;
    int requeued;
    separated_rings(4, 40, 40, 0, seq_counter, instrument, '1);
    hold_requeue_moves = 1'b1;
    send_reference(make_reference(instrument, 4, 4));
    wait_references_sent(100);
    ref_cycle = ref_accept_cycle;
    finish_scan(1000);
    record = lane_passes[4][1][$];
    offset = record.phase_first + (30 - record.phase_start) - ref_cycle;
    requeue_moves.delete();
    hold_requeue_moves = 1'b0;
    settle(1000, "second read timing");
    dropped = 0;
    requeued = 0;
    for (int step = -2; step <= 1; step++) begin
      separated_rings(4, 40, 40, 0, seq_counter, instrument, '1);
      handle = handle_at(4, 1, 30);
      hold_requeue_moves = 1'b1;
      send_reference(make_reference(instrument, 4, 4));
      wait_references_sent(100);
      target = ref_accept_cycle + offset - 5 + step;
      while (cycle < target - 2)
        @(core_drive);
      send_now(cancel_op(4, 1, 30), 0, 50);
      accepted = ord_accept_cycle;
      finish_scan(1000);
      record = lane_passes[4][1][$];
      if (record.phase_first + (30 - record.phase_start) - ref_accept_cycle != offset)
        fail("second read timing: the same rings read their deferred orders in other cycles");
      if (accepted <= ref_accept_cycle + offset - 6) begin
        forbid(handle);
        dropped++;
      end
      else begin
        require(handle);
        requeued++;
      end
      note($sformatf("cancel accepted %0d cycles before the second read seen in cycle %0d: %s", ref_accept_cycle + offset - accepted,
                     ref_accept_cycle + offset, accepted <= ref_accept_cycle + offset - 6 ? "dropped" : "requeued"));
      requeue_moves.delete();
      hold_requeue_moves = 1'b0;
      settle(1000, "cancel at the second read");
    end
    if (dropped == 0 || requeued == 0)
      fail($sformatf("cancels around the second read: %0d dropped and %0d requeued, both outcomes expected", dropped, requeued));
  endtask

  // a core reset in the deferred phase, then the same rings again: the walk of the second pass
  // must read only its own deferred orders
  task automatic reset_in_phase(int instrument);
    separated_rings(6, 40, 40, 0, seq_counter, instrument, '1);
    hold_requeue_moves = 1'b1;
    send_reference(make_reference(instrument, 4, 4));
    while (lane_passes[6][1].size() == 0 || lane_passes[6][1][$].phase_count < 4)
      @(core_drive);
    hold_requeue_moves = 1'b0;
    separated_rings(6, 40, 40, 0, seq_counter, instrument, '1);
    hold_requeue_moves = 1'b1;
    send_reference(make_reference(instrument, 4, 4));
    expect_first_scan({1'b1, 15'd0, 16'(40 + PASS_FILL + BROADCAST)}, "after a reset in the phase");
    expect_phase(6, '1, "after a reset in the phase");
    requeue_moves.delete();
    hold_requeue_moves = 1'b0;
    settle(1000, "after a reset in the phase");
  endtask

  // the same rings in one partition and lane pair at a time: the pair interleaved, every order
  // of its first lane moving and the second moving after its first eight slots, so that both
  // defer behind their merge; every pair reads 32 slots, with the deferral flag, and identical
  // partitions must defer the same reads
  task automatic defer_in_each_partition(int instrument);
    logic [31:0] value;
    int counts [2];
    int low;
    for (int pair = 0; pair < 2; pair++)
      for (int part = 0; part < part_count; part++) begin
        low = pair * (NL - 2);
        fresh_core();
        hold_requeue_moves = 1'b1;
        for (int n = 0; n < 32; n++) begin
          send(insert_op(part, low, order(instrument, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0);
          send(insert_op(part, low + 1, order(n < 8 ? instrument + 1 : instrument, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0);
        end
        wait_ops_sent(400);
        wait_cycles(16);
        send_reference(make_reference(instrument, 1, 0));
        finish_scan(2000);
        axi_read(R_SCAN_CYCLES, value);
        requeue_moves.delete();
        hold_requeue_moves = 1'b0;
        settle(1000, $sformatf("deferring lanes %0d and %0d of partition %0d", low, low + 1, part));
        if (part == 0)
          note($sformatf("interleaved lanes %0d and %0d: SCAN_CYCLES %0d, deferral %0d, %0d and %0d deferred reads", low, low + 1,
                         value[15:0], value[31], last_phase_count(part, low), last_phase_count(part, low + 1)));
        if (part == 0) begin
          counts[0] = last_phase_count(part, low);
          counts[1] = last_phase_count(part, low + 1);
        end
        else if (last_phase_count(part, low) != counts[0] || last_phase_count(part, low + 1) != counts[1])
          fail($sformatf("interleaved lanes %0d and %0d of partition %0d deferred %0d and %0d reads, those of partition 0 %0d and %0d",
                         low, low + 1, part, last_phase_count(part, low), last_phase_count(part, low + 1), counts[0], counts[1]));
        if (value !== {1'b1, 15'd0, 16'(32 + PASS_FILL + BROADCAST)})
          fail($sformatf("lanes %0d and %0d of partition %0d interleaved behind one merge: SCAN_CYCLES %08x, expected the deferral flag and %0d",
                         low, low + 1, part, value, 32 + PASS_FILL + BROADCAST));
      end
  endtask

  // lane held reads one order at an even sequence w, then 80 dead slots with bad parity, which
  // leave its watermark at w, then one order above every other sequence; lane mover holds 12
  // orders below w that do not move, then 72 orders from w + 1 on of which every third moves,
  // from w + 1 itself; its moved orders wait until that last order leaves, and the first of them
  // meets the held watermark well before the lane defers
  task automatic held_watermark_scan(int part, int held, int mover, int instrument, output logic [31:0] value, output int deferred);
    int first_dead;
    fresh_core();
    hold_requeue_moves = 1'b1;
    if (seq_counter[0])
      void'(next_seq());
    for (int n = 0; n < 12; n++)
      send(insert_op(part, mover, order(instrument + 1, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0);
    send(insert_op(part, held, order(instrument + 1, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0);
    for (int n = 0; n < 72; n++)
      send(insert_op(part, mover, order(n % 3 == 0 ? instrument : instrument + 1, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0);
    first_dead = 1;
    for (int n = 0; n < 81; n++)
      send(insert_op(part, held, order(instrument + 1, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0);
    for (int n = 0; n < 80; n++)
      send(cancel_op(part, held, first_dead + n), 0);
    wait_ops_sent(1000);
    for (int n = 0; n < 80; n++)
      inject_fault(part, held, 0, first_dead + n, 64'h0000000000000001);
    wait_cycles(16);
    send_reference(make_reference(instrument, 1, 0));
    finish_scan(2000);
    axi_read(R_SCAN_CYCLES, value);
    deferred = last_phase_count(part, mover);
    requeue_moves.delete();
    hold_requeue_moves = 1'b0;
    settle(1000, $sformatf("watermark of lane %0d held for lane %0d of partition %0d", held, mover, part));
    if (!value[31] || deferred == 0)
      fail($sformatf("lane %0d of partition %0d did not defer behind the held watermark of lane %0d: SCAN_CYCLES %08x, %0d deferred reads",
                     mover, part, held, value, deferred));
  endtask

  // the same two lanes with their roles swapped must give the same SCAN_CYCLES and the same count
  // of deferred reads, for partners under one node and, where a power-of-two lane count makes the
  // tree symmetric, across nodes
  task automatic held_watermark(int instrument);
    logic [31:0] forward;
    logic [31:0] backward;
    int forward_deferred;
    int backward_deferred;
    int distance;
    for (int part = 0; part < part_count; part++)
      for (int first = 0; first < lane_count; first++)
        for (int step = 0; step < 2; step++) begin
          distance = 1 << step;
          if ((first & distance) != 0 || (first ^ distance) >= NL)
            continue;
          if (step == 1 && (NL & (NL - 1)) != 0)
            continue;
          held_watermark_scan(part, first, first ^ distance, instrument, forward, forward_deferred);
          held_watermark_scan(part, first ^ distance, first, instrument, backward, backward_deferred);
          if (part == 0)
            note($sformatf("held watermark: lane %0d held gives SCAN_CYCLES %0d and %0d deferred reads, lane %0d held gives %0d and %0d",
                           first, forward[15:0], forward_deferred, first ^ distance, backward[15:0], backward_deferred));
          if (forward !== backward || forward_deferred != backward_deferred)
            fail($sformatf("held watermark in partition %0d: SCAN_CYCLES %08x and %0d deferred reads with lane %0d held for lane %0d, %08x and %0d the other way",
                           part, forward, forward_deferred, first, first ^ distance, backward, backward_deferred));
        end
  endtask

  task automatic test_priority();
    record_t record;
    record_t m_order;
    record_t k_order;
    int slot;
    int m_slot;
    int k_slot;
    int x_slot;
    int lane_slots[$];
    int unsigned handle;
    int unsigned y_handle;
    int y_slot;
    int start;
    logic [31:0] value;
    start_bench(20, 10);
    offset_span = 0;

    // R1: forty orders over the lanes, sparse and empty rings
    for (int n = 0; n < 40; n++)
      send(insert_op((n % (NP * NL)) / NL, n % NL, order(0, 2'($urandom_range(0, 2)), 1'b0, 0, 32'hFFFFFFFF)), 0);
    wait_ops_sent(400);
    send_reference(make_reference(0, 4, 4));
    settle(2000, "sparse rings");
    expect_scan_cycles("sparse rings", 1'b0);

    // R1: lane 0 with its first 200 slots cancelled beside a busy lane 1
    fresh_core();
    for (int n = 0; n < 220; n++) begin
      send(insert_op(0, 0, order(1, 2'd0, 1'b0, 0, n < 200 ? 32'hFFFFFFFF : 32'd2000)), 0);
      if (n < 150)
        send(insert_op(0, 1, order(1, 2'd0, 1'b0, 0, n % 2 == 0 ? 32'hFFFFFFFF : 32'd2000)), 0);
    end
    for (int n = 0; n < 200; n++)
      send(cancel_op(0, 0, n), 0);
    wait_ops_sent(2000);
    send_reference(make_reference(1, 3, 3));
    settle(2000, "cancelled lane beside a busy one");
    expect_scan_cycles("cancelled lane beside a busy one", 1'b0);

    // S1: a CANCEL for the slot that a queued INSERT fills
    fresh_core();
    for (int n = 0; n < 200; n++)
      send(insert_op(0, 1, order(1, 2'd0, 1'b0, 0, (n >= 180 && n % 4 == 0) ? 32'hFFFFFFFF : 32'd2000)), 0);
    wait_ops_sent(1000);
    send_reference(make_reference(2, 1, 1));
    wait_references_sent(100);
    wait_cycles(20);
    x_slot = tail[0][1];
    send(insert_op(0, 1, order(1, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0);
    send(cancel_op(0, 1, x_slot), 0);
    wait_ops_sent(200);
    settle(2000, "cancel of a queued insert");

    // and for the slot that a queued MOVE fills, of an order late in the pass
    free_tail(0, 1);
    y_slot = late_mover(0, 1, 1, 150);
    y_handle = handle_at(0, 1, y_slot);
    send_reference(make_reference(1, 2, 2));
    wait_references_sent(100);
    wait_cycles(10);
    slot = tail[0][1];
    send(move_op(0, 1, y_slot, slot, next_seq()), 0);
    send(cancel_op(0, 1, slot), 0);
    wait_ops_sent(100);
    if (cycle - ref_accept_cycle > 60)
      fail($sformatf("cancel of a queued move sent %0d cycles after the reference", cycle - ref_accept_cycle));
    forbid(y_handle);
    settle(2000, "cancel of a queued move");
    send_reference(make_reference(1, 2, 2));
    settle(2000, "after the cancel of a queued move");

    // R10 and S3: inserts held for a busy lane, cancels to other lanes, then a reference
    fresh_core();
    for (int n = 0; n < 200; n++)
      send(insert_op(1, n % NL, order(2, 2'd0, 1'b0, 0, 32'd2000)), 0);
    for (int lane = 0; lane < NL; lane++)
      send(insert_op(2, lane, order(2, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0);
    wait_ops_sent(1000);
    send_reference(make_reference(2, 1, 1));
    wait_references_sent(100);
    wait_cycles(12);
    for (int n = 0; n < 5; n++)
      send(insert_op(1, 0, order(2, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0);
    wait_ops_sent(400);
    start = cycle;
    send(cancel_op(2, 1, 0), 0);
    send(cancel_op(1, 2, 3), 0);
    wait_ops_sent(400);
    note($sformatf("cancels to other lanes behind a held insert took %0d cycles", cycle - start));
    if (cycle - start > 20)
      fail($sformatf("cancels to other lanes waited %0d cycles behind a held insert", cycle - start));
    send_reference(make_reference(2, 1, 1));
    settle(3000, "held inserts then a reference");

    // R2: M and K, second move requeued K then M, and a reference in the window
    fresh_core();
    book_bid[3] = 32'd1000;
    book_ask[3] = 32'd1010;
    m_order = order(3, 2'd1, 1'b0, 0, 32'hFFFFFFFF);
    k_order = order(3, 2'd2, 1'b0, 0, 32'hFFFFFFFF);
    insert_now(5, 0, m_order, m_slot);
    insert_now(5, 1, k_order, k_slot);
    send_reference(make_reference(3, 2, 0));
    settle(1000, "M moves alone");
    send_reference(make_reference(3, 2, 2));
    settle(1000, "K then M");
    hold_requeue_moves = 1'b1;
    send_reference(make_reference(3, 2, 0));
    wait_scans_done(1000);
    send_reference(make_reference(3, 2, 2));
    wait_references_sent(100);
    hold_requeue_moves = 1'b0;
    settle(1000, "reference in the window before the MOVE");

    // R4: a resting order and 300 later inserts in its lane
    fresh_core();
    record = order(4, 2'd0, 1'b0, 0, 32'hFFFFFFFF);
    insert_now(6, 2, record, slot);
    handle = record.handle;
    for (int n = 0; n < 300; n++) begin
      if (live[6][2][tail[6][2]])
        while (live[6][2][tail[6][2]]) begin
          ord_t op;
          void'(compaction_op(6, 2, op));
          send_now(op, 0, 200);
        end
      insert_now(6, 2, make_record(4, 1'b0), slot);
      if (n % 8 != 7)
        send_now(cancel_op(6, 2, slot), 0, 200);
    end
    wait_ops_sent(1000);
    if (!where.exists(handle))
      fail("the resting order was lost in compaction");
    send_reference(make_reference(4, 5, 5));
    settle(2000, "resting order after 300 inserts");
    expect_register(R_REJECT_COUNT, 32'd0, "compaction");

    // S4: a large scan with every order moving, requeue port independent of the order path
    fresh_core();
    instrument_count = 1;
    insert_percent_moving = 100;
    insert_budget = 1500;
    wait_ops_sent(3000);
    rq_mode = 1;
    rq_percent = 80;
    send_reference(make_reference(0, 3, 3));
    send_reference(make_reference(0, 3, 3));
    settle(12000, "large scans");
    check_registers("large scans");

    // sequences across the wrap of the counter: one moving lane in each partition in turn, whose
    // orders pass the other lanes on their bounds without a stall, then moving orders in every lane
    fresh_core();
    hold_requeue_moves = 1'b1;
    seq_counter = 32'hFFFFF000;
    for (int n = 0; n < 200; n++)
      for (int part = 0; part < part_count; part++)
        for (int lane = 0; lane < lane_count; lane++)
          if (lane == part % NL)
            send(insert_op(part, lane, order(10 + part, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0);
          else
            send(insert_op(part, lane, order(n % 8 == 0 ? 9 : 8, 2'd0, 1'b0, 0, n % 8 == 0 ? 32'hFFFFFFFF : 32'd2000)), 0);
    wait_ops_sent(8000);
    wait_cycles(16);
    for (int part = 0; part < part_count; part++) begin
      send_reference(make_reference(10 + part, 1, 0));
      finish_scan(2000);
      axi_read(R_SCAN_CYCLES, value);
      if (value !== 32'(200 + PASS_FILL + BROADCAST))
        fail($sformatf("scan moving lane %0d of partition %0d across the sequence wrap: SCAN_CYCLES %08x, expected %0d",
                       part % NL, part, value, 200 + PASS_FILL + BROADCAST));
      requeue_moves.delete();
    end
    send_reference(make_reference(9, 1, 0));
    finish_scan(4000);
    requeue_moves.delete();
    hold_requeue_moves = 1'b0;
    settle(2000, "sequences across the wrap");

    // deferring passes of the same rings in each partition
    defer_in_each_partition(11);

    // a watermark held by dead slots with bad parity
    held_watermark(12);

    // S5: a lane whose sequences lie above its partner's, and its deferred phase
    separated_ranges(5);
    deferral_in_every_lane(19);
    full_deferral(13);
    sparse_deferral(14);
    group_gaps(18);
    late_deferral(15);
    cancel_at_second_read(16);
    reset_in_phase(17);
    check_registers("priority end");
  endtask

  // op pairs of every lane, the second exactly distance places after the first on ord_
  typedef struct {
    ord_t first;
    int first_code;
    ord_t second;
    int second_code;
  } op_pair_t;

  op_pair_t pairs[$];

  task automatic send_pairs(int distance);
    int size;
    for (int start = 0; start < pairs.size(); start += distance) begin
      size = (pairs.size() - start < distance) ? pairs.size() - start : distance;
      for (int k = 0; k < size; k++)
        send(pairs[start + k].first, pairs[start + k].first_code);
      for (int k = size; k < distance; k++)
        send(idle_cancel(NP - 1), 0);
      for (int k = 0; k < size; k++)
        send(pairs[start + k].second, pairs[start + k].second_code);
    end
    pairs.delete();
    wait_ops_sent(2000);
    wait_cycles(16);
    expect_register(R_REJECT_COUNT, reject_count, $sformatf("op pairs %0d apart", distance));
  endtask

  // op triples, the middle one between them
  typedef struct {
    ord_t first;
    int first_code;
    ord_t middle;
    int middle_code;
    ord_t second;
    int second_code;
  } op_triple_t;

  op_triple_t triples[$];

  task automatic send_triples(int distance);
    int width;
    int size;
    width = distance / 2;
    for (int start = 0; start < triples.size(); start += width) begin
      size = (triples.size() - start < width) ? triples.size() - start : width;
      for (int k = 0; k < size; k++)
        send(triples[start + k].first, triples[start + k].first_code);
      for (int k = 0; k < size; k++)
        send(triples[start + k].middle, triples[start + k].middle_code);
      for (int k = 2 * size; k < distance; k++)
        send(idle_cancel(NP - 1), 0);
      for (int k = 0; k < size; k++)
        send(triples[start + k].second, triples[start + k].second_code);
    end
    triples.delete();
    wait_ops_sent(2000);
    wait_cycles(16);
    expect_register(R_REJECT_COUNT, reject_count, $sformatf("op triples %0d apart", distance));
  endtask

  function automatic void add_triple(ord_t first, int first_code, ord_t middle, int middle_code, ord_t second, int second_code);
    op_triple_t triple;
    triple.first = first;
    triple.first_code = first_code;
    triple.middle = middle;
    triple.middle_code = middle_code;
    triple.second = second;
    triple.second_code = second_code;
    triples.push_back(triple);
  endfunction

  function automatic void add_pair(ord_t first, int first_code, ord_t second, int second_code);
    op_pair_t pair;
    pair.first = first;
    pair.first_code = first_code;
    pair.second = second;
    pair.second_code = second_code;
    pairs.push_back(pair);
  endfunction

  // ops that look up a slot one to eight cycles after a write, a move or a cancel of it; each
  // round leaves one moving order behind the tail of every lane
  task automatic slot_timing(int instrument);
    int base [NP][NL];
    logic [31:0] kept [NP][NL];
    logic [31:0] other [NP][NL];
    record_t record;
    for (int distance = 1; distance <= gap_count; distance++) begin
      for (int part = 0; part < part_count; part++)
        for (int lane = 0; lane < lane_count; lane++)
          base[part][lane] = tail[part][lane];

      // new order moved on to the tail
      for (int part = 0; part < part_count; part++)
        for (int lane = 0; lane < lane_count; lane++) begin
          record = order(instrument, 2'd0, 1'b0, 0, 32'hFFFFFFFF);
          record.seq = next_seq();
          kept[part][lane] = next_seq();
          add_pair(make_op(OP_INSERT, part, lane, record_image(record)), 0,
                   move_op(part, lane, base[part][lane], (base[part][lane] + 1) % SLOTS, kept[part][lane]), 0);
        end
      send_pairs(distance);

      // run of two shifted forward by one slot
      for (int part = 0; part < part_count; part++)
        for (int lane = 0; lane < lane_count; lane++) begin
          record = order(instrument + 1, 2'd0, 1'b0, 0, 32'd2000);
          other[part][lane] = next_seq();
          record.seq = other[part][lane];
          send(make_op(OP_INSERT, part, lane, record_image(record)), 0);
        end
      wait_ops_sent(400);
      wait_cycles(16);
      for (int part = 0; part < part_count; part++)
        for (int lane = 0; lane < lane_count; lane++)
          add_pair(move_op(part, lane, (base[part][lane] + 2) % SLOTS, (base[part][lane] + 3) % SLOTS, other[part][lane]), 0,
                   move_op(part, lane, (base[part][lane] + 1) % SLOTS, (base[part][lane] + 2) % SLOTS, kept[part][lane]), 0);
      send_pairs(distance);

      // cancel, then a move into the cancelled slot
      for (int part = 0; part < part_count; part++)
        for (int lane = 0; lane < lane_count; lane++)
          add_pair(cancel_op(part, lane, (base[part][lane] + 3) % SLOTS), 0,
                   move_op(part, lane, (base[part][lane] + 2) % SLOTS, (base[part][lane] + 3) % SLOTS, kept[part][lane]), 0);
      send_pairs(distance);

      // insert, then a move onto the inserted slot
      for (int part = 0; part < part_count; part++)
        for (int lane = 0; lane < lane_count; lane++)
          add_pair(insert_op(part, lane, order(instrument + 1, 2'd0, 1'b0, 0, 32'd2000)), 0,
                   move_op(part, lane, (base[part][lane] + 3) % SLOTS, (base[part][lane] + 4) % SLOTS, next_seq()), 9);
      send_pairs(distance);

      // cancel, then a move out of the cancelled slot
      for (int part = 0; part < part_count; part++)
        for (int lane = 0; lane < lane_count; lane++)
          add_pair(cancel_op(part, lane, (base[part][lane] + 4) % SLOTS), 0,
                   move_op(part, lane, (base[part][lane] + 4) % SLOTS, (base[part][lane] + 5) % SLOTS, next_seq()), 8);
      send_pairs(distance);

      // move, then a second move out of the vacated slot
      for (int part = 0; part < part_count; part++)
        for (int lane = 0; lane < lane_count; lane++) begin
          kept[part][lane] = next_seq();
          add_pair(move_op(part, lane, (base[part][lane] + 3) % SLOTS, (base[part][lane] + 5) % SLOTS, kept[part][lane]), 0,
                   move_op(part, lane, (base[part][lane] + 3) % SLOTS, (base[part][lane] + 6) % SLOTS, next_seq()), 8);
        end
      send_pairs(distance);

      // move ahead of the tail, an insert that reaches it, then an insert onto the moved order;
      // the moved order leaves and the middle insert stays as this round's moving order
      for (int part = 0; part < part_count; part++)
        for (int lane = 0; lane < lane_count; lane++) begin
          record = order(instrument, 2'd0, 1'b0, 0, 32'hFFFFFFFF);
          record.seq = next_seq();
          add_triple(move_op(part, lane, (base[part][lane] + 5) % SLOTS, (base[part][lane] + 7) % SLOTS, next_seq()), 0,
                     make_op(OP_INSERT, part, lane, record_image(record)), 0,
                     insert_op(part, lane, order(instrument + 1, 2'd0, 1'b0, 0, 32'd2000)), 7);
        end
      send_triples(distance + 1);
      for (int part = 0; part < part_count; part++)
        for (int lane = 0; lane < lane_count; lane++)
          send(cancel_op(part, lane, (base[part][lane] + 7) % SLOTS), 0);
      wait_ops_sent(400);
    end
    expect_register(R_REJECT_COUNT, reject_count, "ops beside the write of their slot");
  endtask

  // four inserts queued ahead of a scan start in each lane, the last in the cycle of the
  // reference, each lane with an instrument of its own
  task automatic scan_behind_writes(int instrument);
    int own;
    for (int part = 0; part < part_count; part++)
      for (int lane = 0; lane < lane_count; lane++) begin
        own = instrument + part * NL + lane;
        for (int n = 0; n < lane_count; n++)
          send(insert_op(part, lane, order(own, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0);
        send_with_reference(insert_op(part, lane, order(own, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0, make_reference(own, 2, 2));
        wait_ops_sent(200);
        finish_scan(1000);
      end
    settle(2000, "scan behind queued writes");
  endtask

  // four queued inserts whose handles name live slots of their lane, then cancels of those slots
  // and of every queued insert, all during the pass of one lane in each partition
  task automatic queue_cancels(int lane, int instrument);
    record_t record;
    int named [NP][4];
    int first [NP];
    int found;
    for (int part = 0; part < part_count; part++) begin
      found = 0;
      for (int slot = SLOTS - 1; slot >= 0 && found < 4; slot--)
        if (live[part][lane][slot]) begin
          named[part][found] = slot;
          found++;
        end
      if (found < 4)
        fail($sformatf("lane %0d of partition %0d has fewer than four live slots", lane, part));
      first[part] = tail[part][lane];
    end
    send_reference(make_reference(instrument - 1, 1, 1));
    wait_references_sent(100);
    for (int k = 0; k < 4; k++)
      for (int part = 0; part < part_count; part++) begin
        record = order(instrument, 2'd0, 1'b0, 0, 32'hFFFFFFFF);
        record.handle = 32'h51000000 | 32'(part << 16) | 32'(lane << 12) | 32'(k << 8) | 32'(named[part][k]);
        send(insert_op(part, lane, record), 0);
      end
    for (int k = 0; k < 4; k++)
      for (int part = 0; part < part_count; part++)
        send(cancel_op(part, lane, named[part][k]), 0);
    for (int k = 0; k < 4; k++)
      for (int part = 0; part < part_count; part++)
        send(cancel_op(part, lane, (first[part] + (k * 3 + 1) % 4) % SLOTS), 0);
    wait_ops_sent(400);
    settle(2000, "cancels of queued inserts");
  endtask

  // three inserts queued behind a pass in one lane of each partition, a move onto each of their
  // slots, which the queue's projection must reject, and a fourth insert that fills the queue;
  // the inserts are moving orders of the given instrument, so a later scan shows every record
  task automatic queue_lookups(int lane, int reference_instrument, int instrument);
    int base [NP];
    int source [NP];
    send_reference(make_reference(reference_instrument, 1, 1));
    wait_references_sent(100);
    for (int part = 0; part < part_count; part++) begin
      base[part] = tail[part][lane];
      source[part] = -1;
      for (int slot = SLOTS - 1; slot >= 0; slot--)
        if (live[part][lane][slot])
          source[part] = slot;
      if (source[part] < 0)
        fail($sformatf("lane %0d of partition %0d has no live slot to move", lane, part));
      for (int n = 0; n < 4; n++)
        if (live[part][lane][(base[part] + n) % SLOTS])
          fail($sformatf("lane %0d of partition %0d has slot %0d live ahead of its tail", lane, part,
                         (base[part] + n) % SLOTS));
    end
    for (int part = 0; part < part_count; part++) begin
      for (int n = 0; n < 3; n++)
        send(insert_op(part, lane, order(instrument, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0);
      send(move_op(part, lane, source[part], base[part], next_seq()), 9);
      send(move_op(part, lane, source[part], (base[part] + 2) % SLOTS, next_seq()), 9);
      send(move_op(part, lane, source[part], (base[part] + 1) % SLOTS, next_seq()), 9);
      send(insert_op(part, lane, order(instrument, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0);
    end
    wait_ops_sent(400);
    settle(2000, "moves onto queued inserts");
  endtask

  // sweep rings: even lanes wrapped with the tail in groups 0 to 3, odd lanes unwrapped with the
  // tail in groups 12 to 15, and every order's instrument its ring position
  function automatic bit sweep_wrapped(int part, int lane);
    return (part * NL + lane) % 2 == 0;
  endfunction

  function automatic int sweep_tail(int part, int lane);
    int index;
    index = (part * NL + lane) / 2;
    if (sweep_wrapped(part, lane))
      return 16 * (index % 4) + index;
    return SLOTS - 1 - 16 * (index % 4) - index;
  endfunction

  function automatic int sweep_slot(int part, int lane, int position);
    return sweep_wrapped(part, lane) ? (sweep_tail(part, lane) + position) % SLOTS : position;
  endfunction

  task automatic sweep_fill();
    int slot;
    for (int n = 0; n < SLOTS + 64; n++)
      for (int part = 0; part < part_count; part++)
        for (int lane = 0; lane < lane_count; lane++) begin
          slot = n % SLOTS;
          if (sweep_wrapped(part, lane) ? n >= SLOTS + sweep_tail(part, lane) : n >= sweep_tail(part, lane))
            continue;
          if (n >= SLOTS)
            send(cancel_op(part, lane, slot), 0);
          send(insert_op(part, lane, order(sweep_wrapped(part, lane) ? (slot - sweep_tail(part, lane) + SLOTS) % SLOTS : slot,
                                           2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0);
        end
    wait_ops_sent(12000);
    wait_cycles(16);
  endtask

  // every ring position as the last live one of every lane, each in its own scan that moves only
  // the orders at that position; all lanes end their passes together, so a lane that reads too
  // far shows in SCAN_CYCLES and one that stops early loses its order
  task automatic pass_end_sweep();
    logic [31:0] value;
    ord_t cancels[$];
    int slot;
    hold_requeue_moves = 1'b1;
    send_reference(make_reference(SLOTS - 1, 1, 0));
    for (int position = SLOTS - 1; position >= 0; position--) begin
      finish_scan(2000);
      axi_read(R_SCAN_CYCLES, value);
      if (value !== 32'(position + 1 + PASS_FILL + BROADCAST))
        fail($sformatf("passes ending at ring position %0d: SCAN_CYCLES %08x, expected %0d", position, value,
                       position + 1 + PASS_FILL + BROADCAST));
      requeue_moves.delete();
      for (int part = 0; part < part_count; part++)
        for (int lane = 0; lane < lane_count; lane++) begin
          slot = sweep_slot(part, lane, position);
          if (live[part][lane][slot])
            cancels.push_back(cancel_op(part, lane, slot));
        end
      while (cancels.size() > 1)
        send(cancels.pop_front(), 0);
      if (position > 0)
        send_with_reference(cancels.pop_front(), 0, make_reference(position - 1, 1, 0));
      else
        send(cancels.pop_front(), 0);
    end
    wait_ops_sent(200);
    hold_requeue_moves = 1'b0;
    settle(2000, "pass end sweep");
  endtask

  task automatic test_pass_end();
    start_bench(20, 10);
    offset_span = 0;
    sweep_fill();

    // a live tail slot rejects an insert
    for (int part = 0; part < part_count; part++)
      for (int lane = 0; lane < lane_count; lane++)
        if (sweep_wrapped(part, lane))
          send(insert_op(part, lane, order(0, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 7);
    wait_ops_sent(400);
    wait_cycles(16);
    expect_register(R_REJECT_COUNT, reject_count, "inserts at a live tail");

    pass_end_sweep();
    check_registers("pass end");
  endtask

  // a lane without work gets no clock edge: an insert and its cancel go to one lane at a time,
  // and no other lane of the engine may see an edge at its macros meanwhile
  task automatic idle_lane_clocks(int instrument);
    int unsigned edges_before [NP][NL];
    int slot;
    for (int part = 0; part < part_count; part++)
      for (int lane = 0; lane < lane_count; lane++) begin
        wait_cycles(16);
        edges_before = lane_edges;
        slot = tail[part][lane];
        send(insert_op(part, lane, order(instrument, 2'd0, 1'b0, 0, 32'hFFFFFFFF)), 0);
        send(cancel_op(part, lane, slot), 0);
        wait_ops_sent(200);
        wait_cycles(16);
        if (lane_edges[part][lane] == edges_before[part][lane])
          fail($sformatf("no clock edge at the macros of lane %0d of partition %0d while it wrote", lane, part));
        for (int other_part = 0; other_part < NP; other_part++)
          for (int other_lane = 0; other_lane < NL; other_lane++)
            if ((other_part != part || other_lane != lane) && lane_edges[other_part][other_lane] != edges_before[other_part][other_lane])
              fail($sformatf("lane %0d of partition %0d took %0d clock edges while only lane %0d of partition %0d had work",
                             other_lane, other_part, lane_edges[other_part][other_lane] - edges_before[other_part][other_lane], lane,
                             part));
      end
  endtask

  task automatic test_lanes();
    start_bench(20, 10);
    offset_span = 0;

    // lane clocks with work in one lane only
    idle_lane_clocks(19);

    // ops beside writes of their slots, in every lane
    slot_timing(20);
    send_reference(make_reference(20, 3, 3));
    settle(3000, "slot timing");
    check_registers("slot timing");

    // scan starts queued behind writes
    scan_behind_writes(100);
    check_registers("scan behind queued writes");

    // cancels against queued inserts during passes
    for (int n = 0; n < 160; n++)
      for (int part = 0; part < part_count; part++)
        for (int lane = 0; lane < lane_count; lane++)
          send(insert_op(part, lane, order(n % 8 == 0 || n >= 150 ? 41 : 40, 2'd0, 1'b0, 0,
                                           n % 8 == 0 || n >= 150 ? 32'hFFFFFFFF : 32'd2000)), 0);
    wait_ops_sent(8000);
    for (int lane = 0; lane < lane_count; lane++)
      queue_cancels(lane, 41);
    for (int lane = 0; lane < lane_count; lane++)
      queue_lookups(lane, 43, 41);
    check_registers("moves onto queued inserts");
    send_reference(make_reference(41, 2, 2));
    settle(3000, "after cancels of queued inserts");
    check_registers("lanes end");
  endtask

  // each test runs in a process of its own, which keeps every elaborated process small
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "hazard") begin
      test_hazard();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "axi") begin
      test_axi();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "errors") begin
      test_errors();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_cfg") begin
      test_reset_cfg();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "priority") begin
      test_priority();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "lanes") begin
      test_lanes();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "pass_end") begin
      test_pass_end();
      test_finished = 1'b1;
    end
  end
