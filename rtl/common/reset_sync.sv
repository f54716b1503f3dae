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

  // The port handshakes take their own copy from the same first flop, so
  // that the widely loaded reset net stays off the port paths. A second
  // flop on the pin could resolve apart from the first one at a release
  // near the edge and open a port while the logic behind it is in reset.
  always_ff @(posedge clk) begin
    port_rst_n <= stage;
  end

endmodule
