module requeue
  import pre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  input  logic root_valid,
  output logic root_ready,
  input  item_t root_item,

  output logic rq_valid,
  input  logic rq_ready,
  output logic [95:0] rq_data,

  input  logic stamp_write,
  input  logic [31:0] stamp_value,
  input  logic [23:0] head_tag,
  output logic scan_retire,

  output logic [31:0] next_stamp,
  output logic [31:0] requeue_count,
  output logic [31:0] scan_count,
  output logic [23:0] last_tag,
  output logic last_tag_valid,
  output logic [15:0] scan_cycles,
  output logic scan_stalled,
  output logic [15:0] scan_drain
);

  logic requeue_enable;
  logic requeue_clk;

  logic out_valid;
  logic [95:0] out_data;
  logic spare_valid;
  logic [63:0] spare_data;
  logic out_free;
  logic out_load;
  logic order_take;
  logic order_leave;
  logic [63:0] unstamped;
  logic [16:0] cycles_sum;
  logic [15:0] drain_count;

  assign requeue_enable = root_valid || out_valid || spare_valid || stamp_write || !rst_n;

  clock_gate u_requeue_gate (
    .clk(clk),
    .enable(requeue_enable),
    .test_enable(scan_en),
    .gated_clk(requeue_clk)
  );

  // an end marker waits until every order ahead of it has left on rq_
  assign root_ready = root_item.marker ? !out_valid && !spare_valid : !spare_valid;
  assign order_take = root_valid && !root_item.marker && !spare_valid;
  assign scan_retire = root_valid && root_item.marker && !out_valid && !spare_valid;
  assign unstamped = {root_item.handle, root_item.price};
  assign out_free = !out_valid || rq_ready;
  assign out_load = out_free && (spare_valid || order_take);
  assign order_leave = out_valid && rq_ready;

  // output skid; an order takes its stamp when it is offered on rq_, so
  // the spare holds it unstamped
  always_ff @(posedge requeue_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid || order_take;
        spare_valid <= 1'b0;
      end else if (order_take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge requeue_clk) begin
    if (out_free && spare_valid) begin
      out_data <= {spare_data[63:32], next_stamp, spare_data[31:0]};
    end else if (out_free && order_take) begin
      out_data <= {unstamped[63:32], next_stamp, unstamped[31:0]};
    end
    if (!out_free && order_take) begin
      spare_data <= unstamped;
    end
  end

  assign rq_valid = out_valid && port_rst_n;
  assign rq_data = out_data;

  // a write in the cycle in which an order is offered gives it the old stamp
  always_ff @(posedge requeue_clk) begin
    if (!rst_n) begin
      next_stamp <= 32'd0;
      requeue_count <= 32'd0;
    end else begin
      if (stamp_write) begin
        next_stamp <= stamp_value;
      end else if (out_load) begin
        next_stamp <= next_stamp + 32'd1;
      end
      if (order_leave) begin
        requeue_count <= requeue_count + 32'd1;
      end
    end
  end

  // scan completion and figures
  assign cycles_sum = {1'b0, root_item.price[15:0]} + 17'(BROADCAST_CYCLES);

  always_ff @(posedge requeue_clk) begin
    if (!rst_n) begin
      scan_count <= 32'd0;
      last_tag <= 24'd0;
      last_tag_valid <= 1'b0;
      scan_cycles <= 16'd0;
      scan_stalled <= 1'b0;
      scan_drain <= 16'd0;
      drain_count <= 16'd0;
    end else begin
      if (scan_retire) begin
        scan_count <= scan_count + 32'd1;
        last_tag <= head_tag;
        last_tag_valid <= 1'b1;
        scan_cycles <= cycles_sum[16] ? 16'hffff : cycles_sum[15:0];
        scan_stalled <= root_item.price[31];
        scan_drain <= drain_count;
        drain_count <= 16'd0;
      end else if (root_valid && root_item.marker && drain_count != 16'hffff) begin
        drain_count <= drain_count + 16'd1;
      end
    end
  end

endmodule
