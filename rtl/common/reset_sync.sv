module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // plain flops, so the reset input is sampled like data and the output asserts and releases two edges later
  logic stage;

  always_ff @(posedge clk) begin
    stage <= async_rst_n;
    sync_rst_n <= stage;
  end

endmodule
