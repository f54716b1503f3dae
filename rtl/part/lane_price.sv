module lane_price
  import pre_pkg::*;
(
  input  logic        clk,
  input  logic        sum_load,
  input  logic        clamp_load,
  input  logic [1:0]  peg,
  input  logic        side,
  input  logic [15:0] offset,
  input  logic [31:0] limit,
  input  quote_t      old_quote,
  input  quote_t      new_quote,
  output logic [31:0] new_price,
  output logic        moved
);

  // reference for this peg and side; peg 3 never passes intake and prices as market
  function automatic logic [31:0] reference(input quote_t quote, input logic [1:0] peg_type, input logic sell);
    if (peg_type[1]) begin
      return sell ? quote.bid : quote.ask;
    end else if (peg_type[0]) begin
      return sell ? quote.mid_ceil : quote.mid_floor;
    end else begin
      return sell ? quote.ask : quote.bid;
    end
  endfunction

  // saturate to the unsigned range, then clamp at the limit
  function automatic logic [31:0] clamp(input logic [33:0] sum, input logic [31:0] bound, input logic sell);
    logic [31:0] price;
    if (sum[33]) begin
      price = '0;
    end else if (sum[32]) begin
      price = '1;
    end else begin
      price = sum[31:0];
    end
    if (sell) begin
      return (price < bound) ? bound : price;
    end else begin
      return (price > bound) ? bound : price;
    end
  endfunction

  // stage 1: reference plus offset
  logic signed [33:0] offset_wide;
  logic [33:0] old_sum;
  logic [33:0] new_sum;
  logic [31:0] limit_q;
  logic side_q;
  logic [31:0] old_price;

  assign offset_wide = 34'(signed'(offset));

  always_ff @(posedge clk) begin
    if (sum_load) begin
      old_sum <= {2'b00, reference(old_quote, peg, side)} + offset_wide;
      new_sum <= {2'b00, reference(new_quote, peg, side)} + offset_wide;
      limit_q <= limit;
      side_q <= side;
    end
  end

  // stage 2: saturate and clamp
  always_ff @(posedge clk) begin
    if (clamp_load) begin
      old_price <= clamp(old_sum, limit_q, side_q);
      new_price <= clamp(new_sum, limit_q, side_q);
    end
  end

  assign moved = (old_price != new_price);

endmodule
