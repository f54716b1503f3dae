`timescale 1ns/1ps

module scan_shift_tb;
  import pre_pkg::*;

  localparam realtime PERIOD = 10ns;
  localparam int LIMIT = 400;
  localparam int WINDOW = 96;
  localparam int CYCLES = LIMIT + WINDOW + 1;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b1;

`ifdef SCAN_TOP
  localparam string LEVEL = "pre_top";
  localparam int CHAINS = SCAN_PORTS;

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
`else
  localparam string LEVEL = "pre_part";
  localparam int CHAINS = PART_CHAINS;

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
`endif

  // both clocks at the shift period, rising edges aligned
  always #(PERIOD / 2) core_clk = !core_clk;
  always #(PERIOD / 2) cfg_clk = !cfg_clk;

  int unsigned length [CHAINS];
  bit invert [CHAINS];
  bit stream [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  // chain table: index, flops, inverting
  task automatic read_table(input string path);
    int handle;
    int index;
    int flops;
    int inverting;
    int rows;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "no chain table %s", path);
    end
    while ($fscanf(handle, "%d %d %d\n", index, flops, inverting) == 3) begin
      if (index < 0 || index >= CHAINS) begin
        $fatal(1, "chain table %s names chain %0d of %0d", path, index, CHAINS);
      end
      length[index] = flops;
      invert[index] = inverting != 0;
      rows++;
    end
    $fclose(handle);
    if (rows != CHAINS) begin
      $fatal(1, "chain table %s has %0d rows for %0d chains", path, rows, CHAINS);
    end
  endtask

  // a different random stream into each chain
  function automatic void fill_streams();
    longint unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(chain + 1) * 64'hbf58_476d_1ce4_e5b9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        stream[chain][cycle] = state[40];
      end
    end
  endfunction

  // whether scan_out[chain] carries the stream of chain source from cycle delay on
  function automatic bit arrives_at(int chain, int source, int delay, bit flip);
    for (int bit_index = 0; bit_index < WINDOW; bit_index++) begin
      if (seen[chain][delay + bit_index] !== (stream[source][bit_index] ^ flip)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string grouped(int unsigned value);
    string text = "";
    int unsigned group;
    do begin
      group = value % 1000;
      value /= 1000;
      text = value > 0 ? $sformatf(",%03d%s", group, text) : $sformatf("%0d%s", group, text);
    end while (value > 0);
    return text;
  endfunction

  string table_path;
  string label = "netlist";
  int unsigned flops;
  int unsigned longest;
  int unsigned inverting;
  int unsigned misses;
  int arrival;
  int found;
  int source;
  int found_source;
  bit found_flip;

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    void'($value$plusargs("label=%s", label));
    read_table(table_path);
    fill_streams();

    // scan_in changes and scan_out is sampled at the falling edge; flops start unknown
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0) begin
        @(negedge core_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += length[chain];
      longest = length[chain] > longest ? length[chain] : longest;
      inverting += invert[chain];
      arrival = -1;
      for (int cycle = 0; cycle < CYCLES && arrival < 0; cycle++) begin
        if (!$isunknown(seen[chain][cycle])) begin
          arrival = cycle;
        end
      end
      if (length[chain] + WINDOW <= CYCLES && arrival == int'(length[chain])
          && arrives_at(chain, chain, length[chain], invert[chain])) begin
        continue;
      end
      misses++;

      // which stream came out, and when
      found = -1;
      for (int offset = 0; offset < CHAINS && found < 0; offset++) begin
        source = (chain + offset) % CHAINS;
        for (int delay = 0; delay + WINDOW <= CYCLES && found < 0; delay++) begin
          for (int flip = 0; flip < 2 && found < 0; flip++) begin
            if (arrives_at(chain, source, delay, flip[0])) begin
              found = delay;
              found_source = source;
              found_flip = flip[0];
            end
          end
        end
      end
      if (found < 0 && arrival < 0) begin
        $display("scan shift %s: chain %0d expected %0d flops %s, its output stays unknown, FAIL",
                 LEVEL, chain, length[chain], invert[chain] ? "inverting" : "straight");
      end else if (found < 0) begin
        $display("scan shift %s: chain %0d expected %0d flops %s, no pattern arrives (output known from cycle %0d), FAIL",
                 LEVEL, chain, length[chain], invert[chain] ? "inverting" : "straight", arrival);
      end else begin
        $display("scan shift %s: chain %0d expected %0d flops %s, the pattern of chain %0d arrives after %0d cycles %s, FAIL",
                 LEVEL, chain, length[chain], invert[chain] ? "inverting" : "straight", found_source, found,
                 found_flip ? "inverting" : "straight");
      end
    end

    $display("scan shift %s %s: %0d chains, %s flops, longest %0d, %0d inverting, %0d wrong, %s", LEVEL, label,
             CHAINS, grouped(flops), longest, inverting, misses, misses == 0 ? "PASS" : "FAIL");
    if (misses != 0) begin
      $error("scan chains do not shift as traced");
    end
    $finish;
  end

endmodule
