module part_downlink
  import pre_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // partition port
  input  logic               dn_valid,
  output logic               dn_ready,
  input  logic [1:0]         dn_op,
  input  logic [2:0]         dn_lane,
  input  logic [135:0]       dn_data,

  // dispatch to the lanes
  input  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count [LANES],
  output logic [LANES-1:0]   look_valid,
  output logic [7:0]         look_source,
  output logic [7:0]         look_dest,
  output logic [LANES-1:0]   lane_valid,
  output logic [1:0]         lane_op,
  output logic [127:0]       lane_payload,
  output scan_ref_t          scan_ref,
  output logic               busy
);

  // input skid, the head feeds dispatch and the spare catches the transfer
  // accepted while the head waits, so that dn_ready leaves a flop
  logic         in_valid;
  logic [1:0]   in_op;
  logic [2:0]   in_lane;
  logic [135:0] in_data;
  logic         in_leave;
  logic         in_free;
  logic         spare_valid;
  logic [1:0]   spare_op;
  logic [2:0]   spare_lane;
  logic [135:0] spare_data;
  logic         spare_valid_next;
  logic         accept;

  assign accept = dn_valid && dn_ready;
  assign in_free = !in_valid || in_leave;
  assign spare_valid_next = !in_free && (spare_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      spare_valid <= 1'b0;
      dn_ready <= 1'b0;
    end else begin
      if (in_free) begin
        in_valid <= spare_valid || accept;
      end
      spare_valid <= spare_valid_next;
      dn_ready <= !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_free && spare_valid) begin
      in_op <= spare_op;
      in_lane <= spare_lane;
      in_data <= spare_data;
    end else if (in_free && accept) begin
      in_op <= dn_op;
      in_lane <= dn_lane;
      in_data <= dn_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!in_free && accept) begin
      spare_op <= dn_op;
      spare_lane <= dn_lane;
      spare_data <= dn_data;
    end
  end

  // queue space, counting the ops in the dispatch and lane registers
  logic [LANES-1:0] dispatch_valid;
  logic [1:0]       dispatch_op;
  logic [127:0]     dispatch_payload;
  logic [LANES-1:0] space;
  logic             dispatch_queued;
  logic             lane_queued;

  assign dispatch_queued = (dispatch_op == OP_INSERT) || (dispatch_op == OP_MOVE);
  assign lane_queued = (lane_op == OP_INSERT) || (lane_op == OP_MOVE);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      space[l] = (int'(queue_count[l]) + int'(dispatch_valid[l] && dispatch_queued) + int'(lane_valid[l] && lane_queued)) < QUEUE_DEPTH;
    end
  end

  function automatic logic lane_space(input logic [LANES-1:0] free, input logic [2:0] lane);
    logic result;
    result = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (int'(lane) == l) begin
        result = free[l];
      end
    end
    return result;
  endfunction

  function automatic logic [LANES-1:0] lane_select(input logic [2:0] lane);
    logic [LANES-1:0] result;
    for (int l = 0; l < LANES; l++) begin
      result[l] = (int'(lane) == l);
    end
    return result;
  endfunction

  // held op for a lane whose queue is full
  logic         held_valid;
  logic [1:0]   held_op;
  logic [2:0]   held_lane;
  logic [127:0] held_payload;
  logic         held_go;
  logic         in_queued;
  logic         in_blocked;
  logic         in_dispatch;
  logic         in_hold;

  assign in_queued = (in_op == OP_INSERT) || (in_op == OP_MOVE);
  assign held_go = held_valid && lane_space(space, held_lane);

  // behind a held op wait a scan, anything for its lane and a second op for a full lane
  assign in_blocked = held_valid && ((in_op == OP_SCAN) || (in_lane == held_lane) || (in_queued && !lane_space(space, in_lane)));
  assign in_dispatch = in_valid && !held_go && !in_blocked && (!in_queued || lane_space(space, in_lane));
  assign in_hold = in_valid && !held_valid && in_queued && !lane_space(space, in_lane);
  assign in_leave = in_dispatch || in_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (held_go) begin
      held_valid <= 1'b0;
    end else if (in_hold) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_hold) begin
      held_op <= in_op;
      held_lane <= in_lane;
      held_payload <= in_data[127:0];
    end
  end

  // dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= '0;
    end else if (held_go) begin
      dispatch_valid <= lane_select(held_lane);
    end else if (in_dispatch) begin
      dispatch_valid <= (in_op == OP_SCAN) ? '1 : lane_select(in_lane);
    end else begin
      dispatch_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (held_go) begin
      dispatch_op <= held_op;
      dispatch_payload <= held_payload;
    end else if (in_dispatch) begin
      dispatch_op <= in_op;
      dispatch_payload <= in_data[127:0];
    end
  end

  // the lanes look up the live bits of these slots while the op waits here
  assign look_valid = dispatch_valid;
  assign look_source = dispatch_payload[7:0];
  assign look_dest = dispatch_payload[15:8];

  // lane register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= dispatch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_valid != '0) begin
      lane_op <= dispatch_op;
      lane_payload <= dispatch_payload;
    end
  end

  // scan reference with midpoints
  function automatic quote_t quote(input logic [31:0] bid, input logic [31:0] ask);
    quote_t result;
    logic [32:0] sum;
    sum = {1'b0, bid} + {1'b0, ask};
    result.bid = bid;
    result.ask = ask;
    result.mid_floor = sum[32:1];
    result.mid_ceil = sum[32:1] + {31'd0, sum[0]};
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (in_dispatch && in_op == OP_SCAN) begin
      scan_ref.instrument <= in_data[135:128];
      scan_ref.old_quote <= quote(in_data[127:96], in_data[95:64]);
      scan_ref.new_quote <= quote(in_data[63:32], in_data[31:0]);
    end
  end

  assign busy = in_valid || spare_valid || held_valid || (dispatch_valid != '0) || (lane_valid != '0);

  // The checks hold once the reset has been low for eight cycles, so that
  // a start from an unknown state, whose reset pipeline may hold a few
  // zeros, is not judged before a real reset has reached this unit.
  bit reset_seen = 1'b0;
  int unsigned reset_low = 0;

  always @(posedge clk) begin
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

  ready_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !dn_ready || !spare_valid);
  legal_lane : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(in_valid && in_op != OP_SCAN) || (int'(in_lane) < LANES));

endmodule
