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

  // clock edges at each lane's macros, from the macro model; a macro's instance path names its
  // partition and lane in the RTL and in the netlists alike
  int macro_part [MACROS];
  int macro_lane [MACROS];
  int unsigned macro_edges [MACROS];
  int unsigned lane_edges [NP][NL];
  int macro_bank [MACROS];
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
      macro_bank[m] = number_after(path, "u_bank");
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

  // reads of each main pass: from its first read to its last, every cycle reads the next slot in
  // ring order, and the pass reaches every slot that was live at its start; its deferred phase
  // then reads moved records of the pass again in ring order. Ring start, length and moved
  // records are taken from the model when the reference is accepted.
  typedef struct {
    int start;
    int length;
    bit moved [SLOTS];
    int unsigned owner [SLOTS];
  } ring_view_t;

  typedef enum int {READS_IDLE, READS_MAIN, READS_PHASE} read_state_t;

  ring_view_t views [NP][NL][$];
  ring_view_t view [NP][NL];
  read_state_t read_state [NP][NL];
  int main_reads [NP][NL];
  int phase_position [NP][NL];
  bit read_seen [NP][NL][2];
  bit write_seen [NP][NL][2];
  logic [7:0] read_slot [NP][NL][2];
  int unsigned macro_reads [MACROS];
  int unsigned macro_writes [MACROS];
  int views_taken = '0;
  int pass_reads = '0;
  int hidden_read = -1;
  int main_passes = '0;
  int phase_reads = '0;
  int nonempty_views = '0;

  // every pass of each lane since the last core reset, for the deferred-phase cases
  typedef struct {
    int first;
    int last;
    int reads;
    int phase_first;
    int phase_last;
    int phase_count;
    int phase_start;
  } pass_record_t;

  pass_record_t lane_passes [NP][NL][$];

  initial void'($value$plusargs("hide_read=%d", hidden_read));

  function automatic void take_views(int index);
    ring_view_t entry;
    int slot;
    int position;
    for (int part = 0; part < NP; part++)
      for (int lane = 0; lane < NL; lane++) begin
        entry.start = wrapped[part][lane] ? int'(tail[part][lane]) : 0;
        entry.length = 0;
        for (int position = 0; position < SLOTS; position++) begin
          slot = (entry.start + position) % SLOTS;
          entry.moved[position] = 1'b0;
          entry.owner[position] = live[part][lane][slot] ? owner[part][lane][slot] : 0;
          if (live[part][lane][slot])
            entry.length = position + 1;
        end
        if (entry.length > 0)
          nonempty_views++;
        views[part][lane].push_back(entry);
      end
    foreach (expected[i])
      if (int'(expected[i].scan) == index) begin
        slot = int'(expected[i].slot);
        position = (slot - views[expected[i].part][expected[i].lane][$].start + SLOTS) % SLOTS;
        views[expected[i].part][expected[i].lane][$].moved[position] = 1'b1;
        // an INSERT whose offset check is still open may be written before this pass
        if (!live[expected[i].part][expected[i].lane][slot] && position >= views[expected[i].part][expected[i].lane][$].length) begin
          views[expected[i].part][expected[i].lane][$].length = position + 1;
          views[expected[i].part][expected[i].lane][$].owner[position] = expected[i].handle;
        end
      end
  endfunction

  // the open INSERT was rejected, so the passes that wait for it end at their last live slot
  function automatic void drop_open_slot(int part, int lane, int unsigned handle);
    foreach (views[part][lane][k]) begin
      for (int position = 0; position < views[part][lane][k].length; position++)
        if (views[part][lane][k].owner[position] == handle)
          views[part][lane][k].owner[position] = 0;
      while (views[part][lane][k].length > 0 && views[part][lane][k].owner[views[part][lane][k].length - 1] == 0)
        views[part][lane][k].length--;
    end
  endfunction

  // last position of the view whose order is still live in its slot; the pass must reach it
  function automatic int still_live(int part, int lane, ring_view_t entry);
    int slot;
    for (int position = entry.length - 1; position >= 0; position--) begin
      slot = (entry.start + position) % SLOTS;
      if (entry.owner[position] != 0 && live[part][lane][slot] && owner[part][lane][slot] == entry.owner[position])
        return position;
    end
    return -1;
  endfunction

  function automatic void end_main_run(int part, int lane);
    int last;
    last = still_live(part, lane, view[part][lane]);
    if (main_reads[part][lane] < last + 1)
      fail($sformatf("main pass of lane %0d of partition %0d stopped after %0d reads in one-a-cycle order, while ring position %0d (slot %0d) is still live",
                     lane, part, main_reads[part][lane], last, (view[part][lane].start + last) % SLOTS));
    main_passes++;
    read_state[part][lane] = READS_PHASE;
    phase_position[part][lane] = 0;
  endfunction

  // a read that is neither the next of a main pass nor a deferred one starts the next scan's pass;
  // scans whose rings were empty, or emptied by cancels before the pass, read nothing
  function automatic void start_pass(int part, int lane, int slot);
    pass_record_t record;
    while (views[part][lane].size() > 0 && (views[part][lane][0].length == 0
                                              || (views[part][lane][0].start != slot && still_live(part, lane, views[part][lane][0]) < 0)))
      void'(views[part][lane].pop_front());
    if (views[part][lane].size() == 0) begin
      fail($sformatf("lane %0d of partition %0d read slot %0d, which is neither in order in its pass nor the ring start of a scan",
                     lane, part, slot));
      read_state[part][lane] = READS_IDLE;
      return;
    end
    view[part][lane] = views[part][lane].pop_front();
    if (view[part][lane].start != slot)
      fail($sformatf("lane %0d of partition %0d began a pass at slot %0d, its ring starts at slot %0d", lane, part, slot,
                     view[part][lane].start));
    main_reads[part][lane] = 1;
    read_state[part][lane] = READS_MAIN;
    record.first = cycle;
    record.last = cycle;
    record.reads = 1;
    record.phase_first = 0;
    record.phase_last = 0;
    record.phase_count = 0;
    record.phase_start = 0;
    lane_passes[part][lane].push_back(record);
  endfunction

  function automatic void pass_read(int part, int lane, int slot);
    int position;
    case (read_state[part][lane])
      READS_MAIN: begin
        if (slot != (view[part][lane].start + main_reads[part][lane]) % SLOTS)
          fail($sformatf("main pass of lane %0d of partition %0d read slot %0d after %0d reads from slot %0d", lane, part, slot,
                         main_reads[part][lane], view[part][lane].start));
        main_reads[part][lane]++;
        lane_passes[part][lane][$].last = cycle;
        lane_passes[part][lane][$].reads = main_reads[part][lane];
        if (main_reads[part][lane] > view[part][lane].length)
          fail($sformatf("main pass of lane %0d of partition %0d read %0d slots, past the last live one of %0d", lane, part,
                         main_reads[part][lane], view[part][lane].length));
      end
      READS_PHASE: begin
        position = (slot - view[part][lane].start + SLOTS) % SLOTS;
        if (position < main_reads[part][lane] && position > phase_position[part][lane] && view[part][lane].moved[position]) begin
          phase_position[part][lane] = position;
          phase_reads++;
          if (lane_passes[part][lane][$].phase_count == 0) begin
            lane_passes[part][lane][$].phase_first = cycle;
            lane_passes[part][lane][$].phase_start = position;
          end
          lane_passes[part][lane][$].phase_last = cycle;
          lane_passes[part][lane][$].phase_count++;
        end
        else
          start_pass(part, lane, slot);
      end
      default:
        start_pass(part, lane, slot);
    endcase
  endfunction

  function automatic void clear_reads();
    for (int part = 0; part < NP; part++)
      for (int lane = 0; lane < NL; lane++) begin
        views[part][lane].delete();
        lane_passes[part][lane].delete();
        read_state[part][lane] = READS_IDLE;
        read_seen[part][lane][0] = 1'b0;
        read_seen[part][lane][1] = 1'b0;
        write_seen[part][lane][0] = 1'b0;
        write_seen[part][lane][1] = 1'b0;
      end
  endfunction

  // a read followed two cycles later by a write of its lane is the source read of a MOVE
  function automatic void track_reads();
    bit reads_now [NP][NL];
    bit writes_now [NP][NL];
    logic [7:0] slots_now [NP][NL];
    int unsigned count;
    if (!macros_placed)
      return;
    for (int part = 0; part < NP; part++)
      for (int lane = 0; lane < NL; lane++) begin
        reads_now[part][lane] = 1'b0;
        writes_now[part][lane] = 1'b0;
        slots_now[part][lane] = '0;
      end
    foreach (pre_fault_pkg::activity[m]) begin
      if (m >= MACROS || macro_bank[m] != 0)
        continue;
      count = pre_fault_pkg::activity[m].reads;
      if (count != macro_reads[m]) begin
        reads_now[macro_part[m]][macro_lane[m]] = 1'b1;
        slots_now[macro_part[m]][macro_lane[m]] = pre_fault_pkg::activity[m].address;
      end
      macro_reads[m] = count;
      count = pre_fault_pkg::activity[m].writes;
      if (count != macro_writes[m])
        writes_now[macro_part[m]][macro_lane[m]] = 1'b1;
      macro_writes[m] = count;
    end
    // a core that has not been through its first reset runs from its start state and is in no pass
    if (core_rst_n !== 1'b1 || !core_judged) begin
      clear_reads();
      views_taken = scans.size();
      return;
    end
    while (views_taken < scans.size()) begin
      take_views(views_taken);
      views_taken++;
    end
    for (int part = 0; part < NP; part++)
      for (int lane = 0; lane < NL; lane++) begin
        // writes and the source reads of MOVEs come only outside a pass
        if (write_seen[part][lane][1] || (read_seen[part][lane][1] && writes_now[part][lane])) begin
          if (read_state[part][lane] == READS_MAIN)
            end_main_run(part, lane);
          read_state[part][lane] = READS_IDLE;
        end
        else if (read_seen[part][lane][1]) begin
          pass_reads++;
          if (pass_reads == hidden_read) begin
            note($sformatf("read of slot %0d by lane %0d of partition %0d hidden from the read check", read_slot[part][lane][1], lane,
                           part));
            if (read_state[part][lane] == READS_MAIN)
              end_main_run(part, lane);
          end
          else
            pass_read(part, lane, int'(read_slot[part][lane][1]));
        end
        else if (read_state[part][lane] == READS_MAIN)
          end_main_run(part, lane);
        read_seen[part][lane][1] = read_seen[part][lane][0];
        read_slot[part][lane][1] = read_slot[part][lane][0];
        write_seen[part][lane][1] = write_seen[part][lane][0];
        read_seen[part][lane][0] = reads_now[part][lane];
        read_slot[part][lane][0] = slots_now[part][lane];
        write_seen[part][lane][0] = writes_now[part][lane];
      end
  endfunction

  initial
    forever begin
      @(core_drive);
      track_reads();
    end

  function automatic void report_reads();
    $display("READS %0d main passes checked, %0d deferred reads", main_passes, phase_reads);
    if (nonempty_views > 0 && main_passes == 0)
      fail("scans of non-empty rings ran, but no main pass was seen at the macros");
  endfunction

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

  // watchdog
  initial begin
    watchdog_cycles = ($test$plusargs("test=pass_end") || $test$plusargs("test=priority")) ? 150000 : 60000;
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
    report_reads();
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
