`timescale 1ns/1ps

module pre_reset_sync_tb;

  localparam int CHAINS = pre_pkg::SCAN_PORTS;
  localparam int CFG_LOW = 8;
  localparam int CORE_LOW = 16;
  localparam int AXI_ANSWER = 8;
  localparam int QUERY_ANSWER = 400;
  localparam logic [11:0] R_MAX_OFFSET = 12'h004;
  localparam logic [11:0] R_OFFSET_BOUND = 12'h00C;
  localparam logic [11:0] R_SCAN_COUNT = 12'h018;

  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic ref_valid;
  wire ref_ready;
  logic [159:0] ref_data;
  logic ord_valid;
  wire ord_ready;
  logic [135:0] ord_data;
  wire rq_valid;
  logic rq_ready;
  wire [95:0] rq_data;
  logic hz_valid;
  wire hz_ready;
  logic [47:0] hz_data;
  wire [1:0] hz_ans_valid;
  wire [17:0] hz_ans_data;
  logic axi_awvalid;
  wire axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  wire axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire axi_bvalid;
  logic axi_bready;
  wire [1:0] axi_bresp;
  logic axi_arvalid;
  wire axi_arready;
  logic [11:0] axi_araddr;
  wire axi_rvalid;
  logic axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  pre_top dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .ord_valid(ord_valid),
    .ord_ready(ord_ready),
    .ord_data(ord_data),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_data(rq_data),
    .hz_valid(hz_valid),
    .hz_ready(hz_ready),
    .hz_data(hz_data),
    .hz_ans_valid(hz_ans_valid),
    .hz_ans_data(hz_ans_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  string test_name;
  real period_ns;
  int cycle = '0;
  int cfg_cycle = '0;
  int error_count = '0;
  bit judged = '0;
  bit finished = '0;

  event core_sample;
  event core_drive;
  event cfg_sample;
  event cfg_drive;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // clocks: cfg_clk rises with every second core_clk edge
  initial begin
    period_ns = 0.714;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns * 0.125);
      -> core_drive;
      if (cfg_clk)
        -> cfg_drive;
      #(period_ns * 0.375);
      core_clk = 1'b0;
      #(period_ns * 0.375);
      -> core_sample;
      if (!cfg_clk)
        -> cfg_sample;
      #(period_ns * 0.125);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
    end
  end

  // AXI4-Lite: each accepted write owes a response and each accepted read its data, unless
  // the cfg reset input falls before them
  bit address_taken = '0;
  bit data_taken = '0;
  int write_owed = -1;
  int read_owed = -1;
  bit cfg_was_reset = '1;

  initial
    forever begin
      @(cfg_sample);
      cfg_cycle++;
      if (!judged)
        continue;
      if (dut.u_cfg_reset.sync_rst_n !== 1'b1) begin
        if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1)
          fail($sformatf("an AXI ready is high while the cfg logic is in reset: aw %b w %b ar %b", axi_awready, axi_wready,
                         axi_arready));
        if (axi_bvalid === 1'b1 || axi_rvalid === 1'b1)
          fail($sformatf("an AXI valid is high while the cfg logic is in reset: b %b r %b", axi_bvalid, axi_rvalid));
      end
      else if (cfg_was_reset && (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1))
        fail($sformatf("AXI readies not high in the first cfg cycle after the cfg reset: aw %b w %b ar %b", axi_awready,
                       axi_wready, axi_arready));
      cfg_was_reset = dut.u_cfg_reset.sync_rst_n !== 1'b1;

      if (cfg_rst_n !== 1'b1) begin
        address_taken = 1'b0;
        data_taken = 1'b0;
        write_owed = -1;
        read_owed = -1;
        continue;
      end
      if (axi_bvalid === 1'b1 && axi_bready) begin
        if (write_owed < 0)
          fail("AXI write response without an accepted write");
        write_owed = -1;
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        if (read_owed < 0)
          fail("AXI read data without an accepted read");
        read_owed = -1;
      end
      if (axi_awvalid && axi_awready === 1'b1)
        address_taken = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_taken = 1'b1;
      if (address_taken && data_taken) begin
        if (dut.u_cfg_reset.sync_rst_n !== 1'b1)
          note("AXI write taken while the cfg logic is in reset");
        write_owed = cfg_cycle;
        address_taken = 1'b0;
        data_taken = 1'b0;
      end
      if (axi_arvalid && axi_arready === 1'b1) begin
        if (dut.u_cfg_reset.sync_rst_n !== 1'b1)
          note("AXI read taken while the cfg logic is in reset");
        read_owed = cfg_cycle;
      end
      if (write_owed >= 0 && cfg_cycle - write_owed > AXI_ANSWER) begin
        fail($sformatf("AXI write taken in cfg cycle %0d has no response after %0d cycles", write_owed, AXI_ANSWER));
        write_owed = -1;
      end
      if (read_owed >= 0 && cfg_cycle - read_owed > AXI_ANSWER) begin
        fail($sformatf("AXI read taken in cfg cycle %0d has no data after %0d cycles", read_owed, AXI_ANSWER));
        read_owed = -1;
      end
    end

  // core ports: closed while the core logic is in reset, and every accepted query answered
  int query_owed = -1;
  logic [7:0] query_id = '0;

  initial
    forever begin
      @(core_sample);
      cycle++;
      if (!judged)
        continue;
      if (dut.u_core_reset.sync_rst_n !== 1'b1) begin
        if (ref_ready === 1'b1 || ord_ready === 1'b1 || hz_ready === 1'b1)
          fail($sformatf("a core ready is high while the core logic is in reset: ref %b ord %b hz %b", ref_ready, ord_ready,
                         hz_ready));
        if (rq_valid === 1'b1 || hz_ans_valid !== 2'b00)
          fail($sformatf("a core valid is high while the core logic is in reset: rq %b hz_ans %b", rq_valid, hz_ans_valid));
      end
      if (core_rst_n !== 1'b1) begin
        query_owed = -1;
        continue;
      end
      if ((hz_ans_valid[0] === 1'b1 && hz_ans_data[7:0] == query_id) || (hz_ans_valid[1] === 1'b1 && hz_ans_data[16:9] == query_id))
        query_owed = -1;
      if (hz_valid && hz_ready === 1'b1) begin
        query_owed = cycle;
        query_id = hz_data[47:40];
      end
      if (query_owed >= 0 && cycle - query_owed > QUERY_ANSWER) begin
        fail($sformatf("query %02x taken in cycle %0d has no answer after %0d cycles", query_id, query_owed, QUERY_ANSWER));
        query_owed = -1;
      end
    end

  // AXI master, one access at a time; a ready that is late is left to the monitor
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    int start;
    address_done = 1'b0;
    data_done = 1'b0;
    start = cfg_cycle;
    @(cfg_drive);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (cfg_cycle - start < 40) begin
      @(cfg_sample);
      if (axi_awvalid && axi_awready === 1'b1)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1'b1;
      if (axi_bvalid === 1'b1) begin
        @(cfg_drive);
        break;
      end
      @(cfg_drive);
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output bit ok);
    int start;
    ok = 1'b0;
    data = 32'hDEADBEEF;
    start = cfg_cycle;
    @(cfg_drive);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (!ok && cfg_cycle - start < 40) begin
      @(cfg_sample);
      if (axi_rvalid === 1'b1) begin
        ok = 1'b1;
        data = axi_rdata;
      end
      else if (axi_arvalid && axi_arready === 1'b1) begin
        @(cfg_drive);
        axi_arvalid = 1'b0;
        continue;
      end
      @(cfg_drive);
    end
    axi_arvalid = 1'b0;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    bit ok;
    axi_read(address, value, ok);
    if (!ok)
      fail($sformatf("%s: read of %03x not answered", what, address));
    else if (value !== expected)
      fail($sformatf("%s: register %03x reads %08x, expected %08x", what, address, value, expected));
  endtask

  // both resets from time 0, the cfg reset released first
  task automatic power_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ref_valid = 1'b0;
    ref_data = '0;
    ord_valid = 1'b0;
    ord_data = '0;
    rq_ready = 1'b1;
    hz_valid = 1'b0;
    hz_data = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    repeat (4) @(core_drive);
    judged = 1'b1;
    repeat (CFG_LOW) @(cfg_drive);
    cfg_rst_n = 1'b1;
    repeat (2) @(cfg_drive);
    core_rst_n = 1'b1;
    repeat (40) @(core_drive);
    if (ord_ready !== 1'b1 || ref_ready !== 1'b1 || hz_ready !== 1'b1)
      fail("core ports not ready after power-up");
  endtask

  // A cfg reset released with an access waiting at the port. The logic chain's first flop
  // is held at 0 for the release edge, as when two flops on the pin resolve apart.
  task automatic cfg_release(bit read, logic [31:0] written);
    logic [31:0] value;
    bit ok;
    @(cfg_drive);
    cfg_rst_n = 1'b0;
    repeat (3) @(cfg_drive);
    fork
      if (read) begin
        axi_read(R_MAX_OFFSET, value, ok);
        if (!ok)
          fail("read of MAX_OFFSET waiting at the cfg reset release not answered");
        else if (value !== 32'h00008000)
          fail($sformatf("read of MAX_OFFSET waiting at the cfg reset release returned %08x", value));
      end
      else
        axi_write(R_MAX_OFFSET, written);
      begin
        repeat (CFG_LOW - 3) @(cfg_drive);
        cfg_rst_n = 1'b1;
        force dut.u_cfg_reset.stage = 1'b0;
        @(cfg_drive);
        release dut.u_cfg_reset.stage;
        @(cfg_drive);
        if (dut.u_cfg_reset.sync_rst_n !== 1'b0)
          fail("the held first flop did not keep the cfg logic in reset for one more edge");
      end
    join
    repeat (4) @(cfg_drive);
    expect_register(R_MAX_OFFSET, read ? 32'h00008000 : written,
                    read ? "MAX_OFFSET after a cfg reset" : "MAX_OFFSET written at the cfg reset release");
  endtask

  function automatic logic [127:0] record_image(logic [125:0] data);
    return {^data[125:63], data[125:63], ^data[62:0], data[62:0]};
  endfunction

  // A core reset released with an INSERT, a reference and a query waiting, the logic
  // chain's first flop held at 0 for the release edge. Each must be taken and take effect.
  task automatic core_release();
    logic [125:0] record;
    bit order_taken;
    bit reference_taken;
    bit query_taken;
    int start;
    @(core_drive);
    core_rst_n = 1'b0;
    repeat (3) @(core_drive);
    record = {3'd0, 1'b0, 2'd0, 8'd1, 16'd5, 32'hFFFFFFFF, 32'd1, 32'h00000100};
    ord_data = {2'd0, 3'd2, 3'd1, record_image(record)};
    ord_valid = 1'b1;
    ref_data = {24'h000001, 8'd0, 32'd100, 32'd100, 32'd101, 32'd101};
    ref_valid = 1'b1;
    hz_data = {8'h21, 8'd0, 32'd100};
    hz_valid = 1'b1;
    repeat (CORE_LOW - 4) @(core_drive);
    core_rst_n = 1'b1;
    force dut.u_core_reset.stage = 1'b0;
    @(core_drive);
    release dut.u_core_reset.stage;
    @(core_drive);
    if (dut.u_core_reset.sync_rst_n !== 1'b0)
      fail("the held first flop did not keep the core logic in reset for one more edge");
    start = cycle;
    while ((ord_valid || ref_valid || hz_valid) && cycle - start < 40) begin
      @(core_sample);
      order_taken = ord_valid && ord_ready === 1'b1;
      reference_taken = ref_valid && ref_ready === 1'b1;
      query_taken = hz_valid && hz_ready === 1'b1;
      @(core_drive);
      if (order_taken)
        ord_valid = 1'b0;
      if (reference_taken)
        ref_valid = 1'b0;
      if (query_taken)
        hz_valid = 1'b0;
    end
    if (ord_valid || ref_valid || hz_valid)
      fail("core ports not ready 40 cycles after the core reset");
    else
      note($sformatf("waiting transfers taken %0d cycles after the core reset release", cycle - start));
    repeat (400) @(core_drive);
    expect_register(R_OFFSET_BOUND, 32'd5, "INSERT waiting at the core reset release");
    expect_register(R_SCAN_COUNT, 32'd1, "reference waiting at the core reset release");
  endtask

  initial begin
    int watchdog;
    watchdog = 20000;
    void'($value$plusargs("watchdog=%d", watchdog));
    wait (cycle >= watchdog);
    if (!finished) begin
      $display("BENCH FAIL watchdog after %0d cycles in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "cfg";
    power_up();
    case (test_name)
      "cfg": begin
        cfg_release(1'b0, 32'h00000321);
        cfg_release(1'b1, 32'h0);
      end
      "core":
        core_release();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(core_drive);
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
