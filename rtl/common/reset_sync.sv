module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n,
  output logic port_rst_n
);

  // plain flops, so the reset input is sampled like data and the output asserts and releases two edges later
  logic stage;

  // port_rst_n is a copy of sync_rst_n for the port handshakes, so that the
  // widely loaded reset net stays off the port paths
  always_ff @(posedge clk) begin
    stage <= async_rst_n;
    sync_rst_n <= stage;
    port_rst_n <= stage;
  end

endmodule
