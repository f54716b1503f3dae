`timescale 1ns/1ps

package pre_fault_pkg;

  // a macro does not know its own place, so a request names the word that
  // the target macro holds at the slot; partition, lane and bank are for the log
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

  function automatic int unsigned enroll();
    instances++;
    return instances - 1;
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
