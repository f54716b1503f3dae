module link_slice
  import pre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  item_t in_item,
  input  bound_t in_bound,

  output logic out_valid,
  input  logic out_ready,
  output item_t out_item,
  output bound_t out_bound
);

  logic main_free;
  logic main_known;
  logic spare_valid;
  item_t spare_item;

  assign main_free = !out_valid || out_ready;
  assign in_ready = !spare_valid;

  // the sequence field holds the item's sequence while an item is held and
  // the bound otherwise, so item and bound share one register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      main_known <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= spare_valid || in_valid;
        main_known <= !spare_valid && !in_valid && in_bound.known;
        spare_valid <= 1'b0;
      end else if (in_valid && !spare_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_free && spare_valid) begin
      out_item <= spare_item;
    end else if (main_free && in_valid) begin
      out_item <= in_item;
    end else if (main_free) begin
      out_item.seq <= in_bound.seq;
    end
    if (!main_free && in_valid && !spare_valid) begin
      spare_item <= in_item;
    end
  end

  assign out_bound = '{known: main_known, seq: out_item.seq};

endmodule
