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

  // The port handshakes take the synchronized reset itself. A copy from a
  // flop of its own, on the pin or on the first flop, could resolve a
  // metastable sample apart from the logic's and open a port while the
  // logic behind it is in reset.
  assign port_rst_n = sync_rst_n;

endmodule
