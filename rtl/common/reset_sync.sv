module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n,
  output logic port_rst_n
);

  // plain flops, so the reset input is sampled like data and the output asserts and releases two edges later
  logic stage;

  always_ff @(posedge clk) begin
    stage <= async_rst_n;
    sync_rst_n <= stage;
  end

  // A second chain gives the port handshakes their own copy, so that the
  // widely loaded reset net stays off the port paths. Both chains sample the
  // same pin, and a port's ready also waits for its registered open state,
  // which the main reset holds low.
  logic port_stage;

  always_ff @(posedge clk) begin
    port_stage <= async_rst_n;
    port_rst_n <= port_stage;
  end

endmodule
