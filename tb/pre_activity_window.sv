`timescale 1ns/1ps

module pre_activity_window (
  input logic core_clk,
  input logic rq_valid,
  input logic rq_ready
);

  real end_ns;
  int requeues = 0;

  always @(posedge core_clk)
    if (rq_valid === 1'b1 && rq_ready === 1'b1)
      requeues++;

  // The simulator writes activity from its start time to the end of the run,
  // so the run is ended here at the close of the window.
  initial
    if ($value$plusargs("window_end_ns=%f", end_ns)) begin
      #(end_ns);
      $display("WINDOW end %0.3f ns, %0d requeues", $realtime, requeues);
      $finish;
    end

endmodule

bind pre_tb pre_activity_window u_activity_window (
  .core_clk(core_clk),
  .rq_valid(rq_valid),
  .rq_ready(rq_ready)
);
