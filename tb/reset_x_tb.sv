`timescale 1ns/1ps

module reset_x_tb;
  import pre_pkg::*;

  localparam realtime CORE_PERIOD = 0.714ns;
  localparam realtime CFG_PERIOD = 1.428ns;
  `include "pre_reset_lengths.svh"
  localparam int UNKNOWN_CYCLES = 3;

  int unsigned watch_cycles = 400;
  string label = "rtl";

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;
  logic scan_en = 1'b0;

`ifdef RESET_TOP
  localparam string LEVEL = "pre_top";

  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;
  logic ref_valid = 1'b0;
  logic ref_ready;
  logic [159:0] ref_data = '0;
  logic ord_valid = 1'b0;
  logic ord_ready;
  logic [135:0] ord_data = '0;
  logic rq_valid;
  logic rq_ready = 1'b0;
  logic [95:0] rq_data;
  logic hz_valid = 1'b0;
  logic hz_ready;
  logic [47:0] hz_data = '0;
  logic [1:0] hz_ans_valid;
  logic [17:0] hz_ans_data;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  pre_top dut (.*);

  localparam int OUTPUTS = 13;
  localparam string NAMES [OUTPUTS] = '{
    "ref_ready", "ord_ready", "rq_valid", "hz_ready", "hz_ans_valid[0]", "hz_ans_valid[1]",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid", "axi_rresp"};
  logic [OUTPUTS-1:0] unknown;

  always_comb begin
    unknown = {$isunknown(axi_rresp), $isunknown(axi_rvalid),
               $isunknown(axi_arready), $isunknown(axi_bresp), $isunknown(axi_bvalid),
               $isunknown(axi_wready), $isunknown(axi_awready), $isunknown(hz_ans_valid[1]),
               $isunknown(hz_ans_valid[0]), $isunknown(hz_ready), $isunknown(rq_valid),
               $isunknown(ord_ready), $isunknown(ref_ready)};
  end
`else
  localparam string LEVEL = "pre_part";

  logic [PART_CHAINS-1:0] scan_in = '0;
  logic [PART_CHAINS-1:0] scan_out;
  logic dn_valid = 1'b0;
  logic dn_ready;
  logic [1:0] dn_op = '0;
  logic [2:0] dn_lane = '0;
  logic [135:0] dn_data = '0;
  logic dn_wake = 1'b0;
  logic up_valid;
  logic up_ready = 1'b0;
  logic up_kind;
  logic [31:0] up_seq;
  logic [31:0] up_handle;
  logic [31:0] up_price;
  logic [31:0] up_watermark;
  logic up_watermark_valid;
  logic up_error_valid;
  logic [23:0] up_error_data;

  pre_part dut (.*);

  localparam int OUTPUTS = 4;
  localparam string NAMES [OUTPUTS] = '{"dn_ready", "up_valid", "up_watermark_valid", "up_error_valid"};
  logic [OUTPUTS-1:0] unknown;

  always_comb begin
    unknown = {$isunknown(up_error_valid), $isunknown(up_watermark_valid),
               $isunknown(up_valid), $isunknown(dn_ready)};
  end
`endif

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;

  int unsigned first_unknown [OUTPUTS];
  int unsigned unknown_count [OUTPUTS];
  int unsigned misses;

  initial begin
    void'($value$plusargs("cycles=%d", watch_cycles));
    void'($value$plusargs("label=%s", label));

    // unknown resets first, then both asserted just after a shared rising edge
    repeat (UNKNOWN_CYCLES) @(posedge cfg_clk);
    #1ps;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
`ifdef RESET_TOP
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #1ps;
        core_rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        #1ps;
        cfg_rst_n = 1'b1;
      end
    join
`else
    repeat (PART_RESET_CYCLES) @(posedge core_clk);
    #1ps;
    core_rst_n = 1'b1;
`endif

    // sample between edges from the first cycle after release
    for (int cycle = 1; cycle <= watch_cycles; cycle++) begin
      @(negedge core_clk);
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if (unknown[output_index]) begin
          if (unknown_count[output_index] == 0) begin
            first_unknown[output_index] = cycle;
          end
          unknown_count[output_index]++;
        end
      end
    end

    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown_count[output_index] != 0) begin
        misses++;
        $display("reset x %s %s: %s unknown in %0d of %0d cycles, first in cycle %0d after release", LEVEL,
                 label, NAMES[output_index], unknown_count[output_index], watch_cycles,
                 first_unknown[output_index]);
      end
    end
    $display("reset x %s %s: %0d control outputs, %0d cycles after reset, %0d unknown, %s", LEVEL, label,
             OUTPUTS, watch_cycles, misses, misses == 0 ? "PASS" : "FAIL");
    if (misses != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
