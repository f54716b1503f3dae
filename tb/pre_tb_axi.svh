  // AXI4-Lite master on cfg_clk
  bit axi_busy = '0;
  bit cfg_judged = '0;
  int axi_bready_delay = '0;
  int axi_rready_delay = '0;
  int axi_timeout = 400;

  initial begin
    forever begin
      @(cfg_sample);
      cfg_cycle++;
      if (!cfg_judged)
        continue;
      if (cfg_model_reset_due && cfg_cycle >= cfg_low_at + 3) begin
        cfg_reset();
        cfg_model_reset_due = 1'b0;
      end
      cfg_quiet = cfg_cycle >= cfg_low_at + 3 && (!cfg_rst_n || cfg_cycle < cfg_high_at + 1);
      if (cfg_quiet) begin
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
          fail($sformatf("an AXI ready is high in cfg reset: aw %b w %b ar %b", axi_awready, axi_wready, axi_arready));
        if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
          fail($sformatf("an AXI valid is high in cfg reset: b %b r %b", axi_bvalid, axi_rvalid));
      end
      else if (^{axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} === 1'bx)
        fail("unknown AXI handshake output");
    end
  end

  // order: 0 address and data together, 1 address first, 2 data first
  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int order, output bit ok);
    bit address_done;
    bit data_done;
    bit response_done;
    bit in_reset;
    int start;
    int delay;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    ok = 1'b0;
    in_reset = 1'b0;
    start = cfg_cycle;
    delay = axi_bready_delay;
    @(cfg_drive);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = order != 2;
    axi_wvalid = order != 1;
    axi_bready = delay == 0;
    while (!response_done) begin
      @(cfg_sample);
      if (!cfg_rst_n || cfg_model_reset_due || cfg_quiet) begin
        in_reset = 1'b1;
        break;
      end
      if (axi_awvalid && axi_awready === 1'b1)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1'b1;
      if (axi_bvalid === 1'b1 && axi_bready) begin
        response_done = 1'b1;
        if (!(address_done && data_done))
          fail($sformatf("AXI write response to %03x before its address and data were taken", address));
        if (axi_bresp !== 2'b00)
          fail($sformatf("AXI write to %03x answered %b", address, axi_bresp));
      end
      if (cfg_cycle - start > axi_timeout) begin
        fail($sformatf("AXI write to %03x timed out (aw %0d w %0d)", address, address_done, data_done));
        break;
      end
      @(cfg_drive);
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
      if (order == 1 && address_done && !data_done)
        axi_wvalid = 1'b1;
      if (order == 2 && data_done && !address_done)
        axi_awvalid = 1'b1;
      if (address_done && data_done && delay > 0)
        delay--;
      axi_bready = delay == 0;
    end
    if (in_reset)
      @(cfg_drive);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    ok = response_done;
  endtask

  task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data, output bit ok);
    bit address_done;
    bit in_reset;
    int start;
    int delay;
    address_done = 1'b0;
    ok = 1'b0;
    in_reset = 1'b0;
    data = 32'hDEADBEEF;
    start = cfg_cycle;
    delay = axi_rready_delay;
    @(cfg_drive);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = delay == 0;
    while (!ok) begin
      @(cfg_sample);
      if (!cfg_rst_n || cfg_model_reset_due || cfg_quiet) begin
        in_reset = 1'b1;
        break;
      end
      if (axi_arvalid && axi_arready === 1'b1)
        address_done = 1'b1;
      if (axi_rvalid === 1'b1 && axi_rready) begin
        ok = 1'b1;
        data = axi_rdata;
        if (!address_done)
          fail($sformatf("AXI read data for %03x before its address was taken", address));
        if (axi_rresp !== 2'b00)
          fail($sformatf("AXI read of %03x answered %b", address, axi_rresp));
        if (^axi_rdata === 1'bx)
          fail($sformatf("AXI read of %03x returned unknown bits %h", address, axi_rdata));
      end
      if (cfg_cycle - start > axi_timeout) begin
        fail($sformatf("AXI read of %03x timed out", address));
        break;
      end
      @(cfg_drive);
      if (address_done)
        axi_arvalid = 1'b0;
      if (address_done && delay > 0)
        delay--;
      axi_rready = delay == 0;
    end
    if (in_reset)
      @(cfg_drive);
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  // one server process runs every access, so the access code is elaborated once
  typedef struct {
    int kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
    string what;
  } axi_request_t;

  axi_request_t axi_requests[$];
  int axi_issued = '0;
  int axi_served = '0;
  logic [31:0] axi_result_data = '0;
  bit axi_result_ok = '0;
  bit axi_result_read_ok = '0;

  // kinds: 0 write, 1 read, 2 write and read together, 3 read and compare, 4 write seen by the model
  initial begin
    axi_request_t request;
    logic [31:0] data;
    bit ok;
    bit read_ok;
    forever begin
      while (axi_requests.size() == 0)
        @(cfg_drive);
      request = axi_requests.pop_front();
      ok = 1'b0;
      read_ok = 1'b0;
      data = 32'd0;
      axi_busy = 1'b1;
      if (request.kind == 4 && request.address == R_NEXT_STAMP)
        stamp_write(request.data);
      case (request.kind)
        0, 4: axi_write_raw(request.address, request.data, request.strobe, request.order, ok);
        1, 3: axi_read_raw(request.address, data, read_ok);
        default:
          fork
            axi_write_raw(request.address, request.data, request.strobe, request.order, ok);
            axi_read_raw(request.address, data, read_ok);
          join
      endcase
      axi_busy = 1'b0;
      if (request.kind == 4) begin
        if (request.address == R_NEXT_STAMP && ok)
          stamp_write_done(rq_valid === 1'b1);
        if (!ok)
          fail($sformatf("AXI write to %03x not completed", request.address));
      end
      if (request.kind == 3) begin
        if (!read_ok)
          fail($sformatf("%s: AXI read of %03x not completed", request.what, request.address));
        else if (data !== request.data)
          fail($sformatf("%s: register %03x reads %08x, expected %08x", request.what, request.address, data, request.data));
      end
      axi_result_data = data;
      axi_result_ok = ok;
      axi_result_read_ok = read_ok;
      axi_served++;
    end
  end

  task automatic axi_access(int kind, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order, string what,
                            output logic [31:0] read_data, output bit ok, output bit read_ok);
    axi_request_t request;
    int ticket;
    request.kind = kind;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.order = order;
    request.what = what;
    axi_issued++;
    ticket = axi_issued;
    axi_requests.push_back(request);
    while (axi_served < ticket)
      @(cfg_sample);
    read_data = axi_result_data;
    ok = axi_result_ok;
    read_ok = axi_result_read_ok;
  endtask

  task automatic axi_write_strobe(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order, output bit ok);
    logic [31:0] unused;
    bit unused_ok;
    axi_access(0, address, data, strobe, order, "", unused, ok, unused_ok);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    bit unused_ok;
    axi_access(4, address, data, 4'hF, 0, "", unused, ok, unused_ok);
  endtask

  task automatic axi_try_read(logic [11:0] address, output logic [31:0] data, output bit ok);
    bit unused_ok;
    axi_access(1, address, 32'd0, 4'h0, 0, "", data, unused_ok, ok);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    bit unused_ok;
    bit ok;
    axi_access(1, address, 32'd0, 4'h0, 0, "", data, unused_ok, ok);
    if (!ok)
      fail($sformatf("AXI read of %03x not completed", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected_value, string what);
    logic [31:0] unused;
    bit unused_ok;
    bit unused_read_ok;
    axi_access(3, address, expected_value, 4'h0, 0, what, unused, unused_ok, unused_read_ok);
  endtask

  // every register that the model predicts, read at a quiet time
  task automatic check_registers_body(string what);
    logic [31:0] value;
    logic [31:0] status;
    expect_register(R_ID, {24'h505245, 4'(NL), 4'h1}, what);
    expect_register(R_MAX_OFFSET, {15'd0, max_offset}, what);
    expect_register(R_OFFSET_BOUND, {15'd0, offset_bound}, what);
    expect_register(R_NEXT_STAMP, next_stamp, what);
    expect_register(R_REJECT_COUNT, reject_count, what);
    expect_register(R_REQUEUE_COUNT, requeue_count, what);
    expect_register(R_SCAN_COUNT, 32'(scans_since_reset()), what);
    expect_register(R_LAST_TAG, last_tag(), what);
    axi_read(R_REJECT_INFO, value);
    if (!reject_info_matches(value))
      fail($sformatf("%s: REJECT_INFO reads %08x, which is not the first rejection since it was cleared (%0d candidates)",
                     what, value, reject_events.size()));
    axi_read(R_PARITY_COUNT, value);
    if (value < parity_low || value > parity_high)
      fail($sformatf("%s: PARITY_COUNT reads %0d, expected %0d to %0d", what, value, parity_low, parity_high));
    axi_read(R_PARITY_INFO, value);
    if (!parity_info_matches(value))
      fail($sformatf("%s: PARITY_INFO reads %08x, which is not a parity failure since it was cleared (%0d candidates)",
                     what, value, parity_events.size()));
    axi_read(R_STATUS, status);
    if (status !== 32'd0)
      fail($sformatf("%s: STATUS reads %08x at rest, expected 0", what, status));
  endtask

  task automatic clear_infos();
    axi_write(R_REJECT_INFO, 32'h80000000);
    clear_reject_info();
    axi_write(R_PARITY_INFO, 32'h80000000);
    clear_parity_info();
    axi_write(R_REJECT_COUNT, 32'd0);
    reject_count = 32'd0;
    axi_write(R_PARITY_COUNT, 32'd0);
    parity_low = 32'd0;
    parity_high = 32'd0;
  endtask

  // scan figures, read after every completed scan
  bit poll_scans = '0;
  bit poll_active = '0;
  int figure_scans = '0;
  int figure_deferred = '0;
  int figure_longest = '0;
  int figure_wait = '0;
  int figure_drain = '0;
  int figure_over_goal = '0;
  logic [31:0] polled_tag = '0;
  logic [31:0] polled_count = '0;

  task automatic read_scan_figures();
    logic [31:0] tag;
    logic [31:0] tag_after;
    logic [31:0] count;
    logic [31:0] cycles;
    logic [31:0] waited;
    logic [31:0] drained;
    axi_read(R_LAST_TAG, tag);
    if (tag == polled_tag)
      return;
    axi_read(R_SCAN_CYCLES, cycles);
    axi_read(R_SCAN_WAIT, waited);
    axi_read(R_SCAN_DRAIN, drained);
    axi_read(R_SCAN_COUNT, count);
    axi_read(R_LAST_TAG, tag_after);
    observe_scan_count(count, cycle);
    if (tag_after != tag) begin
      polled_tag = tag_after;
      return;
    end
    if (count != polled_count + 1 && polled_count != 32'hFFFFFFFF)
      note($sformatf("scan figures skipped %0d scans", count - polled_count - 1));
    polled_tag = tag;
    polled_count = count;
    figure_scans++;
    if (cycles[31])
      figure_deferred++;
    if (cycles[15:0] > SCAN_GOAL)
      figure_over_goal++;
    if (cycles[15:0] > figure_longest) begin
      figure_longest = cycles[15:0];
      figure_wait = waited[15:0];
      figure_drain = drained[15:0];
    end
    if (cycles[15:0] == 16'd0)
      fail($sformatf("SCAN_CYCLES reads 0 after scan tag %06x completed", tag[23:0]));
  endtask

  task automatic reset_figures();
    figure_scans = 0;
    figure_deferred = 0;
    figure_longest = 0;
    figure_wait = 0;
    figure_drain = 0;
    figure_over_goal = 0;
    polled_tag = 32'd0;
    polled_count = 32'd0;
  endtask

  initial begin
    forever begin
      @(cfg_drive);
      if (poll_scans && cfg_rst_n && core_rst_n) begin
        poll_active = 1'b1;
        read_scan_figures();
        poll_active = 1'b0;
      end
    end
  end

  task automatic stop_polling();
    poll_scans = 1'b0;
    while (poll_active)
      @(cfg_drive);
  endtask

  // wait until the engine has completed every accepted reference
  task automatic wait_scans_done_body(int limit);
    logic [31:0] count;
    int start;
    start = cycle;
    wait_ops_sent_body(limit);
    wait_references_sent_body(limit);
    forever begin
      axi_read(R_SCAN_COUNT, count);
      observe_scan_count(count, cycle);
      if (int'(count) >= scans_since_reset())
        break;
      if (cycle - start > limit) begin
        fail($sformatf("%0d scans of %0d completed after %0d cycles", count, scans_since_reset(), limit));
        break;
      end
      wait_cycles(16);
    end
  endtask

  // quiet state: every op sent, every scan complete, every moved order and answer seen
  task automatic settle_body(int limit, string what);
    int start;
    start = cycle;
    rq_mode = 0;
    traffic_percent = 0;
    insert_budget = 0;
    query_percent = 0;
    wait_scans_done_body(limit);
    while ((requeue_moves.size() > 0 || explicit_ops.size() > 0 || ord_valid || hz_valid || query_plan.size() > 0
            || unanswered_queries() > 0 || cycle - rq_last_cycle < 8) && cycle - start < limit)
      @(core_drive);
    if (cycle - start >= limit)
      fail($sformatf("%s: no quiet state after %0d cycles (%0d moves, %0d queries unanswered)",
                     what, limit, requeue_moves.size(), unanswered_queries()));
    wait_cycles(8);
    pre_model_pkg::settle();
    flush_model_errors();
    if (dropped_moves > 0)
      fail($sformatf("%0d requeue moves found their lane full", dropped_moves));
  endtask

  // settling and register checks also run in one process of their own
  typedef struct {
    int kind;
    int limit;
    string what;
  } service_t;

  service_t services[$];
  int service_issued = '0;
  int service_done = '0;

  initial begin
    service_t request;
    forever begin
      while (services.size() == 0)
        @(core_drive);
      request = services.pop_front();
      case (request.kind)
        0: settle_body(request.limit, request.what);
        1: check_registers_body(request.what);
        2: wait_ops_sent_body(request.limit);
        3: wait_references_sent_body(request.limit);
        default: wait_scans_done_body(request.limit);
      endcase
      service_done++;
    end
  end

  task automatic service(int kind, int limit, string what);
    service_t request;
    int ticket;
    request.kind = kind;
    request.limit = limit;
    request.what = what;
    service_issued++;
    ticket = service_issued;
    services.push_back(request);
    while (service_done < ticket)
      @(core_drive);
  endtask

  task automatic settle(int limit, string what);
    service(0, limit, what);
  endtask

  task automatic check_registers(string what);
    service(1, 0, what);
  endtask

  task automatic wait_ops_sent(int limit);
    service(2, limit, "");
  endtask

  task automatic wait_references_sent(int limit);
    service(3, limit, "");
  endtask

  task automatic wait_scans_done(int limit);
    service(4, limit, "");
  endtask
