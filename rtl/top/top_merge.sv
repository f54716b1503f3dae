module top_merge
  import pre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_active,

  input  logic [PARTS-1:0] up_valid,
  output logic [PARTS-1:0] up_ready,
  input  item_t [PARTS-1:0] up_item,
  input  bound_t [PARTS-1:0] up_bound,

  output logic root_valid,
  input  logic root_ready,
  output item_t root_item
);

  // the upper levels sit behind two-place slices, so their queues are shorter
  localparam int COLUMN_DEPTH = 4;
  localparam int UPPER_DEPTH = 2;
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  logic merge_enable;
  logic [2:0] settle;

  // first level, north and south partition of a column
  logic [3:0] column_valid;
  logic [3:0] column_ready;
  item_t [3:0] column_item;
  bound_t [3:0] column_bound;
  logic [3:0] column_slice_valid;
  logic [3:0] column_slice_ready;
  item_t [3:0] column_slice_item;
  bound_t [3:0] column_slice_bound;

  // second level, column pairs
  logic [1:0] pair_valid;
  logic [1:0] pair_ready;
  item_t [1:0] pair_item;
  bound_t [1:0] pair_bound;
  logic [1:0] pair_slice_valid;
  logic [1:0] pair_slice_ready;
  item_t [1:0] pair_slice_item;
  bound_t [1:0] pair_slice_bound;

  bound_t root_bound;

  // the tree is clocked from the scan start until a few cycles after the
  // root's end marker is consumed, so that every bound settles before the
  // gates close and no stale bound meets the next scan
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= SETTLE_CYCLES;
      merge_enable <= 1'b1;
    end else begin
      if (scan_active || up_valid != '0) begin
        settle <= SETTLE_CYCLES;
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      merge_enable <= scan_active || up_valid != '0 || settle != 3'd0;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic node_clk;
    logic slice_clk;

    clock_gate u_node_gate (
      .clk(clk),
      .enable(merge_enable || !rst_n),
      .test_enable(scan_en),
      .gated_clk(node_clk)
    );

    clock_gate u_slice_gate (
      .clk(clk),
      .enable(merge_enable || !rst_n),
      .test_enable(scan_en),
      .gated_clk(slice_clk)
    );

    merge_node #(
      .FIFO_DEPTH(COLUMN_DEPTH)
    ) u_node (
      .clk(node_clk),
      .rst_n(rst_n),
      .a_valid(up_valid[2*c]),
      .a_ready(up_ready[2*c]),
      .a_item(up_item[2*c]),
      .a_bound(up_bound[2*c]),
      .b_valid(up_valid[2*c+1]),
      .b_ready(up_ready[2*c+1]),
      .b_item(up_item[2*c+1]),
      .b_bound(up_bound[2*c+1]),
      .out_valid(column_valid[c]),
      .out_ready(column_ready[c]),
      .out_item(column_item[c]),
      .out_bound(column_bound[c])
    );

    link_slice u_slice (
      .clk(slice_clk),
      .rst_n(rst_n),
      .in_valid(column_valid[c]),
      .in_ready(column_ready[c]),
      .in_item(column_item[c]),
      .in_bound(column_bound[c]),
      .out_valid(column_slice_valid[c]),
      .out_ready(column_slice_ready[c]),
      .out_item(column_slice_item[c]),
      .out_bound(column_slice_bound[c])
    );
  end

  for (genvar h = 0; h < 2; h++) begin : g_pair
    logic node_clk;
    logic slice_clk;

    clock_gate u_node_gate (
      .clk(clk),
      .enable(merge_enable || !rst_n),
      .test_enable(scan_en),
      .gated_clk(node_clk)
    );

    clock_gate u_slice_gate (
      .clk(clk),
      .enable(merge_enable || !rst_n),
      .test_enable(scan_en),
      .gated_clk(slice_clk)
    );

    merge_node #(
      .FIFO_DEPTH(UPPER_DEPTH)
    ) u_node (
      .clk(node_clk),
      .rst_n(rst_n),
      .a_valid(column_slice_valid[2*h]),
      .a_ready(column_slice_ready[2*h]),
      .a_item(column_slice_item[2*h]),
      .a_bound(column_slice_bound[2*h]),
      .b_valid(column_slice_valid[2*h+1]),
      .b_ready(column_slice_ready[2*h+1]),
      .b_item(column_slice_item[2*h+1]),
      .b_bound(column_slice_bound[2*h+1]),
      .out_valid(pair_valid[h]),
      .out_ready(pair_ready[h]),
      .out_item(pair_item[h]),
      .out_bound(pair_bound[h])
    );

    link_slice u_slice (
      .clk(slice_clk),
      .rst_n(rst_n),
      .in_valid(pair_valid[h]),
      .in_ready(pair_ready[h]),
      .in_item(pair_item[h]),
      .in_bound(pair_bound[h]),
      .out_valid(pair_slice_valid[h]),
      .out_ready(pair_slice_ready[h]),
      .out_item(pair_slice_item[h]),
      .out_bound(pair_slice_bound[h])
    );
  end

  // root at the east end
  logic root_clk;

  clock_gate u_root_gate (
    .clk(clk),
    .enable(merge_enable || !rst_n),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  merge_node #(
    .FIFO_DEPTH(UPPER_DEPTH)
  ) u_root (
    .clk(root_clk),
    .rst_n(rst_n),
    .a_valid(pair_slice_valid[0]),
    .a_ready(pair_slice_ready[0]),
    .a_item(pair_slice_item[0]),
    .a_bound(pair_slice_bound[0]),
    .b_valid(pair_slice_valid[1]),
    .b_ready(pair_slice_ready[1]),
    .b_item(pair_slice_item[1]),
    .b_bound(pair_slice_bound[1]),
    .out_valid(root_valid),
    .out_ready(root_ready),
    .out_item(root_item),
    .out_bound(root_bound)
  );

endmodule
