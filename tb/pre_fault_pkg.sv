`timescale 1ns/1ps

package pre_fault_pkg;

  // a request names the word that the target macro holds at the slot, so it
  // needs no instance name; partition, lane and bank are for the log
  typedef struct packed {
    logic [2:0] part;
    logic [2:0] lane;
    logic bank;
    logic [7:0] slot;
    logic [63:0] word;
    logic [63:0] mask;
  } fault_t;

  fault_t request;
  bit armed;
  logic strobe = 1'b0;
  int unsigned instances;
  int unsigned hits;

  // pin activity of each macro at the edges of its own clock, which the
  // lane's clock gate stops while the lane is idle
  typedef struct {
    string path;
    int unsigned edges;
    int unsigned reads;
    int unsigned writes;
    logic [7:0] address;
  } activity_t;

  activity_t activity[$];

  function automatic int unsigned enroll(string path);
    activity_t entry;
    entry.path = path;
    entry.edges = 0;
    entry.reads = 0;
    entry.writes = 0;
    entry.address = '0;
    activity.push_back(entry);
    instances++;
    return instances - 1;
  endfunction

  function automatic void clocked(int unsigned identity, logic ce, logic we, logic [7:0] address);
    activity[identity].edges++;
    if (ce === 1'b1) begin
      activity[identity].address = address;
      if (we === 1'b1)
        activity[identity].writes++;
      else
        activity[identity].reads++;
    end
  endfunction

  function automatic void arm(fault_t fault);
    request = fault;
    hits = 0;
    armed = 1'b1;
  endfunction

  function automatic void disarm();
    armed = 1'b0;
  endfunction

  function automatic bit targets(logic [7:0] address, logic [63:0] word);
    return armed && address == request.slot && word === request.word;
  endfunction

  function automatic void record_hit();
    hits++;
  endfunction

endpackage
