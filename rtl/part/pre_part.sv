module pre_part
  import pre_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  input  logic                   dn_valid,
  output logic                   dn_ready,
  input  logic [1:0]             dn_op,
  input  logic [2:0]             dn_lane,
  input  logic [135:0]           dn_data,
  input  logic                   dn_wake,

  output logic                   up_valid,
  input  logic                   up_ready,
  output logic                   up_kind,
  output logic [31:0]            up_seq,
  output logic [31:0]            up_handle,
  output logic [31:0]            up_price,
  output logic [31:0]            up_watermark,
  output logic                   up_watermark_valid,
  output logic                   up_error_valid,
  output logic [23:0]            up_error_data
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // reset register and root gate enable, the only flops on the ungated clock
  logic rst_n;
  logic root_enable;
  logic active;
  logic part_clk;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      root_enable <= 1'b1;
    end else begin
      root_enable <= dn_wake || active;
    end
  end

  clock_gate u_root_gate (
    .clk(core_clk),
    .enable(root_enable || !rst_n),
    .test_enable(scan_en),
    .gated_clk(part_clk)
  );

  // downlink
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  logic [COUNT_W-1:0] queue_count [LANES];
  logic [LANES-1:0]   look_valid;
  logic [7:0]         look_source;
  logic [7:0]         look_dest;
  logic [LANES-1:0]   lane_valid;
  logic [1:0]         lane_op;
  logic [127:0]       lane_payload;
  scan_ref_t          scan_ref;
  logic               downlink_busy;

  part_downlink u_downlink (
    .clk(part_clk),
    .rst_n(rst_n),
    .dn_valid(dn_valid),
    .dn_ready(dn_ready),
    .dn_op(dn_op),
    .dn_lane(dn_lane),
    .dn_data(dn_data),
    .queue_count(queue_count),
    .look_valid(look_valid),
    .look_source(look_source),
    .look_dest(look_dest),
    .lane_valid(lane_valid),
    .lane_op(lane_op),
    .lane_payload(lane_payload),
    .scan_ref(scan_ref),
    .busy(downlink_busy)
  );

  // merge links: index 0 is the root, node i merges links 2i+1 and 2i+2, lanes are the leaves
  localparam int LINKS = 2 * LANES - 1;
  localparam int FULL = 1 << $clog2(LANES);

  // leaves in left-to-right order, so that lower lanes win sequence ties
  function automatic int leaf(input int lane_index);
    if (lane_index < 2 * LANES - FULL) begin
      return FULL - 1 + lane_index;
    end else begin
      return LANES - 1 + lane_index - (2 * LANES - FULL);
    end
  endfunction

  logic   link_valid [LINKS];
  logic   link_ready [LINKS];
  item_t  link_item [LINKS];
  bound_t link_bound [LINKS];

  event_t           reject_event [LANES];
  event_t           parity_event [LANES];
  logic [LANES-1:0] reject_taken;
  logic [LANES-1:0] parity_taken;
  logic [LANES-1:0] lane_busy;

  // lanes, each behind its own gate
  for (genvar l = 0; l < LANES; l++) begin : lanes
    logic lane_clk;

    clock_gate u_lane_gate (
      .clk(part_clk),
      .enable(lane_busy[l] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    lane u_lane (
      .clk(lane_clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .look_valid(look_valid[l]),
      .look_source(look_source),
      .look_dest(look_dest),
      .op_valid(lane_valid[l]),
      .op(lane_op),
      .payload(lane_payload),
      .scan_ref(scan_ref),
      .queue_count(queue_count[l]),
      .busy(lane_busy[l]),
      .out_valid(link_valid[leaf(l)]),
      .out_ready(link_ready[leaf(l)]),
      .out_item(link_item[leaf(l)]),
      .out_bound(link_bound[leaf(l)]),
      .reject_event(reject_event[l]),
      .parity_event(parity_event[l]),
      .reject_taken(reject_taken[l]),
      .parity_taken(parity_taken[l])
    );
  end

  // merge tree
  for (genvar i = 0; i < LANES - 1; i++) begin : nodes
    merge_node #(
      .FIFO_DEPTH(2)
    ) u_node (
      .clk(part_clk),
      .rst_n(rst_n),
      .a_valid(link_valid[2*i+1]),
      .a_ready(link_ready[2*i+1]),
      .a_item(link_item[2*i+1]),
      .a_bound(link_bound[2*i+1]),
      .b_valid(link_valid[2*i+2]),
      .b_ready(link_ready[2*i+2]),
      .b_item(link_item[2*i+2]),
      .b_bound(link_bound[2*i+2]),
      .out_valid(link_valid[i]),
      .out_ready(link_ready[i]),
      .out_item(link_item[i]),
      .out_bound(link_bound[i])
    );
  end

  // uplink
  logic uplink_busy;

  part_uplink u_uplink (
    .clk(part_clk),
    .rst_n(rst_n),
    .root_valid(link_valid[0]),
    .root_ready(link_ready[0]),
    .root_item(link_item[0]),
    .root_bound(link_bound[0]),
    .reject_event(reject_event),
    .parity_event(parity_event),
    .reject_taken(reject_taken),
    .parity_taken(parity_taken),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_kind(up_kind),
    .up_seq(up_seq),
    .up_handle(up_handle),
    .up_price(up_price),
    .up_watermark(up_watermark),
    .up_watermark_valid(up_watermark_valid),
    .up_error_valid(up_error_valid),
    .up_error_data(up_error_data),
    .busy(uplink_busy)
  );

  // a scan is open from its dispatch until the end marker leaves the partition
  logic scan_open;

  always_ff @(posedge part_clk) begin
    if (!rst_n) begin
      scan_open <= 1'b0;
    end else if (lane_valid != '0 && lane_op == OP_SCAN) begin
      scan_open <= 1'b1;
    end else if (up_valid && up_ready && up_kind) begin
      scan_open <= 1'b0;
    end
  end

  // the gate stays open a few cycles after the last activity, so that the
  // bounds of the merge tree settle before the clock stops
  localparam int SETTLE = 7;

  logic busy;
  logic [2:0] settle_count;

  assign busy = downlink_busy || (lane_busy != '0) || scan_open || uplink_busy;

  always_ff @(posedge part_clk) begin
    if (!rst_n) begin
      settle_count <= 3'(SETTLE);
    end else if (busy) begin
      settle_count <= 3'(SETTLE);
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  assign active = busy || (settle_count != '0);

  // the top raises dn_wake two cycles ahead of any transfer
  // The checks hold once the reset has been low for eight cycles, so that
  // a start from an unknown state, whose reset pipeline may hold a few
  // zeros, is not judged before a real reset has reached this unit.
  bit reset_seen = 1'b0;
  int unsigned reset_low = 0;

  always @(posedge core_clk) begin
    if (rst_n === 1'b0) begin
      if (reset_low < 8) begin
        reset_low <= reset_low + 1;
      end else begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_low <= 0;
    end
  end

  woken : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen) !dn_valid || root_enable);

endmodule
