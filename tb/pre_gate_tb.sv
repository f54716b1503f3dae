`timescale 1ns/1ps

// gate register, filled by the probes below at time 0
package pre_gate_pkg;

  localparam int MERGE = pre_pkg::PARTS;
  localparam int LEVELS = pre_pkg::PARTS + 1;

  typedef enum int {ROLE_OTHER, ROLE_ROOT, ROLE_CHILD, ROLE_MERGE} role_t;

  string gate_name[$];
  role_t gate_role[$];
  int gate_level[$];
  bit gate_enable[$];

  bit level_probed[LEVELS];
  bit level_rst_n[LEVELS];

  function automatic int find(string text, string pattern, int from);
    for (int i = from; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern)
        return i;
    return -1;
  endfunction

  // digits after a prefix, or -1 when the prefix is absent
  function automatic int number_after(string text, string prefix);
    int at = find(text, prefix, 0);
    int value = 0;
    int digits = 0;
    if (at < 0)
      return -1;
    for (int i = at + prefix.len(); i < text.len() && text[i] >= "0" && text[i] <= "9"; i++) begin
      value = value * 10 + int'(text[i] - "0");
      digits++;
    end
    return digits > 0 ? value : -1;
  endfunction

  // the flat netlist of the mutant runs escapes each instance name, so only
  // the text after the instance of the top is kept
  function automatic string design_path(string path);
    string kept;
    int at = find(path, "dut.", 0);
    if (at >= 0)
      path = path.substr(at + 4, path.len() - 1);
    foreach (path[i])
      if (path[i] != "\\" && path[i] != " ")
        kept = {kept, string'(path[i])};
    return kept;
  endfunction

  function automatic int enrol_gate(string path, bit enable);
    string name = design_path(path);
    int icg = find(name, ".u_icg", 0);
    int part = number_after(name, "u_part");
    role_t role = ROLE_OTHER;
    int level = -1;
    if (icg >= 0)
      name = name.substr(0, icg - 1);
    if (part >= 0 && part < pre_pkg::PARTS) begin
      level = part;
      role = (find(name, ".u_root_gate", 0) >= 0) ? ROLE_ROOT : ROLE_CHILD;
    end else if (find(name, "u_merge.", 0) == 0) begin
      level = MERGE;
      role = ROLE_MERGE;
    end
    gate_name.push_back(name);
    gate_role.push_back(role);
    gate_level.push_back(level);
    gate_enable.push_back(enable);
    return gate_name.size() - 1;
  endfunction

  function automatic int enrol_level(string path);
    string name = design_path(path);
    int part = number_after(name, "u_part");
    int level = -1;
    if (part >= 0 && part < pre_pkg::PARTS && find(name, ".", 0) == find(name, ".u_level_probe", 0))
      level = part;
    else if (find(name, "u_merge.u_level_probe", 0) == 0)
      level = MERGE;
    if (level >= 0)
      level_probed[level] = 1'b1;
    return level;
  endfunction

endpackage

module pre_gate_probe (
  input wire enable
);

  int index = -1;

  always @(enable)
    if (index >= 0)
      pre_gate_pkg::gate_enable[index] = enable;

  initial index = pre_gate_pkg::enrol_gate($sformatf("%m"), enable);

endmodule

module pre_level_probe (
  input wire rst_n
);

  int level = -1;

  always @(rst_n)
    if (level >= 0)
      pre_gate_pkg::level_rst_n[level] = rst_n;

  initial begin
    level = pre_gate_pkg::enrol_level($sformatf("%m"));
    if (level >= 0)
      pre_gate_pkg::level_rst_n[level] = rst_n;
  end

endmodule

// every clock gate is the kit's gate cell, which the RTL and the flat netlist share
bind ICGx1_ASAP7_75t_R pre_gate_probe u_gate_probe (.enable(ENA));
bind pre_part pre_level_probe u_level_probe (.rst_n(rst_n));
bind top_merge pre_level_probe u_level_probe (.rst_n(rst_n));

module pre_gate_tb;

  import pre_gate_pkg::*;

  localparam int PARTS = pre_pkg::PARTS;
  localparam int LANES = pre_pkg::LANES;
  localparam int MERGE_GATES = 4 * 2 + 2 * 2 + 1;
  localparam int RESET_JUDGED = 8;
  localparam int PRINT_LIMIT = 20;

  // reset pipeline depths from the port, for the flat netlist only
  localparam int PART_RESET_STAGES = 5;
  localparam int MERGE_RESET_STAGES = 2;

  pre_tb u_bench ();

  int root_index[LEVELS];
  int children[LEVELS];
  int violations = 0;
  int root_closed[LEVELS];
  int root_wakes[LEVELS];
  int merge_open = 0;
  int merge_closed = 0;
  int merge_changes = 0;
  bit last_open[LEVELS];
  bit judged[LEVELS];
  int reset_low[LEVELS];
  bit enrolled = 1'b0;
  logic [PART_RESET_STAGES-1:0] port_history = '0;

  function automatic void violation(string message);
    violations++;
    if (violations <= PRINT_LIMIT)
      $display("BENCH FAIL cycle %0d (%0t): %s", u_bench.cycle, $realtime, message);
  endfunction

  // table of gates
  function automatic void enrol();
    for (int l = 0; l < LEVELS; l++) begin
      root_index[l] = -1;
      children[l] = 0;
    end
    foreach (gate_name[i]) begin
      if (gate_role[i] == ROLE_ROOT)
        root_index[gate_level[i]] = i;
      else if (gate_role[i] inside {ROLE_CHILD, ROLE_MERGE})
        children[gate_level[i]]++;
    end
    for (int l = 0; l < LEVELS; l++)
      if (!level_probed[l])
        $display("NOTE level %0d has no reset of its own in this netlist, so its reset is taken %0d cycles behind the port",
                 l, l == MERGE ? MERGE_RESET_STAGES : PART_RESET_STAGES);
    enrolled = 1'b1;
  endfunction

  function automatic bit level_in_reset(int level);
    if (level_probed[level])
      return !level_rst_n[level];
    return !port_history[level == MERGE ? MERGE_RESET_STAGES - 1 : PART_RESET_STAGES - 1];
  endfunction

  always @(posedge u_bench.core_clk)
    port_history <= {port_history[PART_RESET_STAGES-2:0], u_bench.core_rst_n};

  // judged from the first level reset of eight cycles on, since a random
  // start can hold a shorter low pulse in the reset pipeline
  always @(negedge u_bench.core_clk) begin
    if (!enrolled)
      enrol();
    for (int l = 0; l < LEVELS; l++) begin
      if (level_in_reset(l)) begin
        if (reset_low[l] < RESET_JUDGED)
          reset_low[l]++;
        else
          judged[l] = 1'b1;
        last_open[l] = 1'b1;
      end else begin
        reset_low[l] = 0;
        if (judged[l]) begin
          if (l == MERGE)
            check_merge();
          else
            check_part(l);
        end
      end
    end
  end

  // gates below the root closed with it
  function automatic void check_part(int part);
    int root = root_index[part];
    bit open;
    if (root < 0)
      return;
    open = gate_enable[root];
    if (!open) begin
      root_closed[part]++;
      foreach (gate_name[i])
        if (gate_level[i] == part && gate_role[i] == ROLE_CHILD) begin
          if (gate_enable[i])
            violation($sformatf("%s enable high while %s enable is low", gate_name[i], gate_name[root]));
        end
    end else if (!last_open[part]) begin
      root_wakes[part]++;
    end
    last_open[part] = open;
  endfunction

  // merge gates on one enable
  function automatic void check_merge();
    int first = -1;
    bit open;
    foreach (gate_name[i])
      if (gate_level[i] == MERGE && gate_role[i] == ROLE_MERGE) begin
        if (first < 0)
          first = i;
        else if (gate_enable[i] != gate_enable[first])
          violation($sformatf("%s enable %0b but %s enable %0b", gate_name[i], gate_enable[i], gate_name[first],
                              gate_enable[first]));
      end
    if (first < 0)
      return;
    open = gate_enable[first];
    if (open)
      merge_open++;
    else
      merge_closed++;
    if (open != last_open[MERGE])
      merge_changes++;
    last_open[MERGE] = open;
  endfunction

  // summary, failing a rule that was never exercised
  final begin
    int misses = 0;
    for (int p = 0; p < PARTS; p++) begin
      $display("GATES u_part%0d: root gate %0d, gates below %0d, root closed %0d cycles, woken %0d times",
               p, root_index[p] >= 0, children[p], root_closed[p], root_wakes[p]);
      if (root_index[p] < 0 || children[p] < LANES) begin
        $display("BENCH FAIL u_part%0d: root gate or lane gates not found", p);
        misses++;
      end else if (root_closed[p] == 0 || root_wakes[p] == 0) begin
        $display("BENCH FAIL u_part%0d: root gate never closed and woken after reset, rule 1 not exercised", p);
        misses++;
      end
    end
    $display("GATES u_merge: %0d gates, open %0d cycles, closed %0d cycles, %0d changes",
             children[MERGE], merge_open, merge_closed, merge_changes);
    if (children[MERGE] < MERGE_GATES) begin
      $display("BENCH FAIL u_merge: %0d merge gates found, %0d expected", children[MERGE], MERGE_GATES);
      misses++;
    end else if (merge_open == 0 || merge_closed == 0 || merge_changes < 2) begin
      $display("BENCH FAIL u_merge: merge gates never both opened and closed after reset, rule 2 not exercised");
      misses++;
    end
    $display("GATES %0d violations", violations);
    if (!u_bench.finished || u_bench.error_count != 0 || violations != 0 || misses != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
  end

endmodule
