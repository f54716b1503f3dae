`timescale 1ns/1ps

module pre_idle_tb;

  localparam int CHAINS = pre_pkg::SCAN_PORTS;
  localparam int RESET_CYCLES = 20;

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

  real period_ns;
  real window_start_ns;
  real window_end_ns;
  int failures = 0;
  bit in_window = 1'b0;

  // clocks, cfg_clk rising on every second core_clk edge
  initial begin
    period_ns = 0.714;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns / 2);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2);
      core_clk = 1'b0;
    end
  end

  // ports at rest, sinks ready
  initial begin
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
    repeat (RESET_CYCLES)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  end

  // the measured window, after the ports have come out of reset
  initial begin
    if (!$value$plusargs("window_start_ns=%f", window_start_ns) || !$value$plusargs("window_end_ns=%f", window_end_ns)) begin
      $display("IDLE FAIL no window given");
      $finish;
    end
    #(window_start_ns);
    if (ref_ready !== 1'b1 || ord_ready !== 1'b1 || hz_ready !== 1'b1) begin
      $display("IDLE FAIL ports not ready at %0.3f ns", $realtime);
      failures++;
    end
    in_window = 1'b1;
    #(window_end_ns - window_start_ns);
    if (failures == 0)
      $display("IDLE PASS %0.3f to %0.3f ns", window_start_ns, $realtime);
    else
      $display("IDLE FAIL %0d faults in the window", failures);
    $finish;
  end

  // no output may move while idle
  always @(posedge core_clk)
    if (in_window && (rq_valid !== 1'b0 || hz_ans_valid !== 2'b00 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
      if (failures < 10)
        $display("IDLE FAIL output valid at %0.3f ns", $realtime);
      failures++;
    end

endmodule
