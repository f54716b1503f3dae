`timescale 1ns/1ps

module pre_tb;

  import pre_model_pkg::*;
  import pre_engine_pkg::*;

  localparam int CHAINS = pre_pkg::SCAN_PORTS;
  localparam int MACROS = NP * NL * 2;
  `include "pre_reset_lengths.svh"
  localparam int SCAN_GOAL = 288;
  localparam int PASS_FILL = 8;
  localparam int BROADCAST = 5;

  // register map
  localparam logic [11:0] R_ID = 12'h000;
  localparam logic [11:0] R_MAX_OFFSET = 12'h004;
  localparam logic [11:0] R_NEXT_STAMP = 12'h008;
  localparam logic [11:0] R_OFFSET_BOUND = 12'h00C;
  localparam logic [11:0] R_STATUS = 12'h010;
  localparam logic [11:0] R_LAST_TAG = 12'h014;
  localparam logic [11:0] R_SCAN_COUNT = 12'h018;
  localparam logic [11:0] R_REQUEUE_COUNT = 12'h01C;
  localparam logic [11:0] R_REJECT_COUNT = 12'h020;
  localparam logic [11:0] R_REJECT_INFO = 12'h024;
  localparam logic [11:0] R_PARITY_COUNT = 12'h028;
  localparam logic [11:0] R_PARITY_INFO = 12'h02C;
  localparam logic [11:0] R_SCAN_CYCLES = 12'h030;
  localparam logic [11:0] R_SCAN_WAIT = 12'h034;
  localparam logic [11:0] R_SCAN_DRAIN = 12'h038;

  // ports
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

  // run state; the reset tests apply these lengths
  int core_reset_length = CORE_RESET_CYCLES;
  int cfg_reset_length = CFG_RESET_CYCLES;
  string test_name;
  real period_ns;
  int cycle = '0;
  int cfg_cycle = '0;
  int error_count = '0;
  int watchdog_cycles = '0;
  bit finished = '0;
  bit test_started = '0;
  bit test_finished = '0;

  event core_sample;
  event core_drive;
  event cfg_sample;
  event cfg_drive;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  function automatic void flush_model_errors();
    while (pre_model_pkg::errors.size() > 0)
      fail(pre_model_pkg::errors.pop_front());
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

  `include "pre_tb_engine.svh"
  `include "pre_tb_axi.svh"
  `include "pre_tb_tests.svh"

  // assertions for the simulator; the same relations are checked in the sampling code
  property slot0_latency;
    @(posedge core_clk) disable iff (!core_judged || core_model_reset_due || core_quiet)
      hz_ans_valid[0] |-> $past(hz_valid && hz_ready, 3) && hz_ans_data[7:0] == $past(hz_data[47:40], 3);
  endproperty
  assert property (slot0_latency)
    else fail("slot 0 answer not three cycles after its query (assertion)");

  property requeue_held;
    @(posedge core_clk) disable iff (!core_judged || core_model_reset_due || core_quiet)
      rq_valid && !rq_ready |=> rq_valid && $stable(rq_data);
  endproperty
  assert property (requeue_held)
    else fail("rq_valid or rq_data changed before the transfer (assertion)");

  // clock edges at each lane's macros, from the macro model; a macro's instance path names its
  // partition and lane in the RTL and in the netlists alike
  int macro_part [MACROS];
  int macro_lane [MACROS];
  int unsigned macro_edges [MACROS];
  int unsigned lane_edges [NP][NL];
  bit macros_placed = '0;

  function automatic int number_after(string text, string prefix);
    int value;
    int digits;
    for (int i = 0; i + prefix.len() < text.len(); i++)
      if (text.substr(i, i + prefix.len() - 1) == prefix) begin
        value = 0;
        digits = 0;
        for (int k = i + prefix.len(); k < text.len() && text[k] >= "0" && text[k] <= "9"; k++) begin
          value = value * 10 + int'(text[k] - "0");
          digits++;
        end
        return digits > 0 ? value : -1;
      end
    return -1;
  endfunction

  function automatic void place_macros();
    string path;
    int count [NP][NL];
    for (int p = 0; p < NP; p++)
      for (int l = 0; l < NL; l++)
        count[p][l] = 0;
    foreach (pre_fault_pkg::activity[m]) begin
      if (m >= MACROS)
        break;
      path = pre_fault_pkg::activity[m].path;
      macro_part[m] = number_after(path, "u_part");
      macro_lane[m] = number_after(path, "lanes[");
      macro_edges[m] = pre_fault_pkg::activity[m].edges;
      if (macro_part[m] < 0 || macro_part[m] >= NP || macro_lane[m] < 0 || macro_lane[m] >= NL) begin
        fail($sformatf("macro %s has no partition and lane in its path", path));
        macro_part[m] = 0;
        macro_lane[m] = 0;
      end
      count[macro_part[m]][macro_lane[m]]++;
    end
    for (int p = 0; p < NP; p++)
      for (int l = 0; l < NL; l++)
        if (count[p][l] != 2)
          fail($sformatf("lane %0d of partition %0d has %0d macros", l, p, count[p][l]));
    macros_placed = 1'b1;
  endfunction

  function automatic void sample_macros();
    int unsigned edges;
    if (!macros_placed)
      place_macros();
    foreach (pre_fault_pkg::activity[m]) begin
      if (m >= MACROS)
        break;
      edges = pre_fault_pkg::activity[m].edges;
      lane_edges[macro_part[m]][macro_lane[m]] += edges - macro_edges[m];
      macro_edges[m] = edges;
    end
  endfunction

  initial
    forever begin
      @(core_sample);
      sample_macros();
    end

  // watchdog
  initial begin
    watchdog_cycles = $test$plusargs("test=pass_end") ? 150000 : 60000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    if (!finished) begin
      $display("BENCH FAIL watchdog after %0d cycles in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_length));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_length));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!(test_name inside {"workload", "random", "backpressure", "hazard", "axi", "errors", "reset_core", "reset_cfg",
                            "reset_both", "priority", "lanes", "pass_end"}))
      fail($sformatf("unknown test %s", test_name));
    else begin
      test_started = 1'b1;
      wait (test_finished);
    end
    flush_model_errors();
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
