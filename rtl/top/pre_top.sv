module pre_top
  import pre_pkg::*;
(
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out,

  input  logic ref_valid,
  output logic ref_ready,
  input  logic [159:0] ref_data,

  input  logic ord_valid,
  output logic ord_ready,
  input  logic [135:0] ord_data,

  output logic rq_valid,
  input  logic rq_ready,
  output logic [95:0] rq_data,

  input  logic hz_valid,
  output logic hz_ready,
  input  logic [47:0] hz_data,
  output logic [1:0] hz_ans_valid,
  output logic [17:0] hz_ans_data,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp
);

  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  logic core_sync_n;
  logic cfg_sync_n;
  logic core_port_n;
  logic cfg_port_n;
  logic [PARTS*PART_CHAINS-1:0] part_scan_in;
  logic [PARTS*PART_CHAINS-1:0] part_scan_out;
  logic part_reset_early;
  logic [2:0] settle;
  logic ports_open;

  // downlink
  logic [PARTS-1:0] send_valid;
  logic [1:0] send_op;
  logic [2:0] send_lane;
  logic [135:0] send_data;
  logic [PARTS-1:0] delivered;
  logic [PARTS-1:0] order_wake;
  logic scan_wake;
  logic [PARTS-1:0] part_rst_n;
  logic [PARTS-1:0] dn_valid;
  logic [PARTS-1:0] dn_ready;
  logic [PARTS-1:0][1:0] dn_op;
  logic [PARTS-1:0][2:0] dn_lane;
  logic [PARTS-1:0][135:0] dn_data;
  logic [PARTS-1:0] dn_wake;

  // uplink
  logic [PARTS-1:0] up_valid;
  logic [PARTS-1:0] up_ready;
  logic [PARTS-1:0] up_kind;
  logic [PARTS-1:0][31:0] up_seq;
  logic [PARTS-1:0][31:0] up_handle;
  logic [PARTS-1:0][31:0] up_price;
  logic [PARTS-1:0][31:0] up_watermark;
  logic [PARTS-1:0] up_watermark_valid;
  logic [PARTS-1:0] up_error_valid;
  logic [PARTS-1:0][23:0] up_error_data;
  item_t [PARTS-1:0] up_item;
  bound_t [PARTS-1:0] up_bound;
  logic root_valid;
  logic root_ready;
  item_t root_item;

  // scan queue and hazard entries
  logic scan_retire;
  logic scan_active;
  logic [2:0] head_index;
  logic [23:0] head_tag;
  logic [3:0] entries_used;
  logic [15:0] scan_wait;
  logic alloc_valid;
  logic [2:0] alloc_index;
  logic [7:0] alloc_instrument;
  logic [31:0] alloc_low;
  logic [31:0] alloc_high;
  logic [2:0] held_count;

  // registers
  logic [16:0] max_offset;
  logic [16:0] offset_bound;
  logic reject_valid;
  logic [3:0] reject_reason;
  logic [1:0] reject_op;
  logic [2:0] reject_part;
  logic [2:0] reject_lane;
  logic write_request;
  logic [3:0] write_index;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic write_acknowledge;
  logic [15:0][31:0] core_words;
  logic stamp_write;
  logic [31:0] stamp_value;
  logic [31:0] next_stamp;
  logic [31:0] requeue_count;
  logic [31:0] scan_count;
  logic [23:0] last_tag;
  logic last_tag_valid;
  logic [15:0] scan_cycles;
  logic scan_stalled;
  logic [15:0] scan_drain;

  // resets
  reset_sync u_core_reset (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .sync_rst_n(core_sync_n),
    .port_rst_n(core_port_n)
  );

  reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .async_rst_n(cfg_rst_n),
    .sync_rst_n(cfg_sync_n),
    .port_rst_n(cfg_port_n)
  );

  // first partition reset stage, the second sits at each column; plain
  // data flops, so that an unknown reset stays unknown in four-state runs
  always_ff @(posedge core_clk) begin
    part_reset_early <= core_sync_n;
  end

  // ports open eight cycles after the synchronized reset releases
  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      settle <= 3'd0;
    end else if (settle != SETTLE_CYCLES) begin
      settle <= settle + 3'd1;
    end
  end

  assign ports_open = settle == SETTLE_CYCLES;

  intake u_intake (
    .clk(core_clk),
    .rst_n(core_sync_n),
    .port_rst_n(core_port_n),
    .scan_en(scan_en),
    .ports_open(ports_open),
    .max_offset(max_offset),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .ord_valid(ord_valid),
    .ord_ready(ord_ready),
    .ord_data(ord_data),
    .send_valid(send_valid),
    .send_op(send_op),
    .send_lane(send_lane),
    .send_data(send_data),
    .delivered(delivered),
    .order_wake(order_wake),
    .scan_wake(scan_wake),
    .scan_retire(scan_retire),
    .scan_active(scan_active),
    .head_index(head_index),
    .head_tag(head_tag),
    .entries_used(entries_used),
    .scan_wait(scan_wait),
    .alloc_valid(alloc_valid),
    .alloc_index(alloc_index),
    .alloc_instrument(alloc_instrument),
    .alloc_low(alloc_low),
    .alloc_high(alloc_high),
    .offset_bound(offset_bound),
    .reject_valid(reject_valid),
    .reject_reason(reject_reason),
    .reject_op(reject_op),
    .reject_part(reject_part),
    .reject_lane(reject_lane)
  );

  broadcast u_broadcast (
    .clk(core_clk),
    .rst_n(core_sync_n),
    .scan_en(scan_en),
    .part_reset_early(part_reset_early),
    .send_valid(send_valid),
    .send_op(send_op),
    .send_lane(send_lane),
    .send_data(send_data),
    .delivered(delivered),
    .order_wake(order_wake),
    .scan_wake(scan_wake),
    .part_rst_n(part_rst_n),
    .dn_valid(dn_valid),
    .dn_ready(dn_ready),
    .dn_op(dn_op),
    .dn_lane(dn_lane),
    .dn_data(dn_data),
    .dn_wake(dn_wake)
  );

  // partitions
  pre_part u_part0 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out(part_scan_out[0*PART_CHAINS +: PART_CHAINS]),
    .dn_valid(dn_valid[0]),
    .dn_ready(dn_ready[0]),
    .dn_op(dn_op[0]),
    .dn_lane(dn_lane[0]),
    .dn_data(dn_data[0]),
    .dn_wake(dn_wake[0]),
    .up_valid(up_valid[0]),
    .up_ready(up_ready[0]),
    .up_kind(up_kind[0]),
    .up_seq(up_seq[0]),
    .up_handle(up_handle[0]),
    .up_price(up_price[0]),
    .up_watermark(up_watermark[0]),
    .up_watermark_valid(up_watermark_valid[0]),
    .up_error_valid(up_error_valid[0]),
    .up_error_data(up_error_data[0])
  );

  pre_part u_part1 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out(part_scan_out[1*PART_CHAINS +: PART_CHAINS]),
    .dn_valid(dn_valid[1]),
    .dn_ready(dn_ready[1]),
    .dn_op(dn_op[1]),
    .dn_lane(dn_lane[1]),
    .dn_data(dn_data[1]),
    .dn_wake(dn_wake[1]),
    .up_valid(up_valid[1]),
    .up_ready(up_ready[1]),
    .up_kind(up_kind[1]),
    .up_seq(up_seq[1]),
    .up_handle(up_handle[1]),
    .up_price(up_price[1]),
    .up_watermark(up_watermark[1]),
    .up_watermark_valid(up_watermark_valid[1]),
    .up_error_valid(up_error_valid[1]),
    .up_error_data(up_error_data[1])
  );

  pre_part u_part2 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out(part_scan_out[2*PART_CHAINS +: PART_CHAINS]),
    .dn_valid(dn_valid[2]),
    .dn_ready(dn_ready[2]),
    .dn_op(dn_op[2]),
    .dn_lane(dn_lane[2]),
    .dn_data(dn_data[2]),
    .dn_wake(dn_wake[2]),
    .up_valid(up_valid[2]),
    .up_ready(up_ready[2]),
    .up_kind(up_kind[2]),
    .up_seq(up_seq[2]),
    .up_handle(up_handle[2]),
    .up_price(up_price[2]),
    .up_watermark(up_watermark[2]),
    .up_watermark_valid(up_watermark_valid[2]),
    .up_error_valid(up_error_valid[2]),
    .up_error_data(up_error_data[2])
  );

  pre_part u_part3 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out(part_scan_out[3*PART_CHAINS +: PART_CHAINS]),
    .dn_valid(dn_valid[3]),
    .dn_ready(dn_ready[3]),
    .dn_op(dn_op[3]),
    .dn_lane(dn_lane[3]),
    .dn_data(dn_data[3]),
    .dn_wake(dn_wake[3]),
    .up_valid(up_valid[3]),
    .up_ready(up_ready[3]),
    .up_kind(up_kind[3]),
    .up_seq(up_seq[3]),
    .up_handle(up_handle[3]),
    .up_price(up_price[3]),
    .up_watermark(up_watermark[3]),
    .up_watermark_valid(up_watermark_valid[3]),
    .up_error_valid(up_error_valid[3]),
    .up_error_data(up_error_data[3])
  );

  pre_part u_part4 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[4*PART_CHAINS +: PART_CHAINS]),
    .scan_out(part_scan_out[4*PART_CHAINS +: PART_CHAINS]),
    .dn_valid(dn_valid[4]),
    .dn_ready(dn_ready[4]),
    .dn_op(dn_op[4]),
    .dn_lane(dn_lane[4]),
    .dn_data(dn_data[4]),
    .dn_wake(dn_wake[4]),
    .up_valid(up_valid[4]),
    .up_ready(up_ready[4]),
    .up_kind(up_kind[4]),
    .up_seq(up_seq[4]),
    .up_handle(up_handle[4]),
    .up_price(up_price[4]),
    .up_watermark(up_watermark[4]),
    .up_watermark_valid(up_watermark_valid[4]),
    .up_error_valid(up_error_valid[4]),
    .up_error_data(up_error_data[4])
  );

  pre_part u_part5 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[5*PART_CHAINS +: PART_CHAINS]),
    .scan_out(part_scan_out[5*PART_CHAINS +: PART_CHAINS]),
    .dn_valid(dn_valid[5]),
    .dn_ready(dn_ready[5]),
    .dn_op(dn_op[5]),
    .dn_lane(dn_lane[5]),
    .dn_data(dn_data[5]),
    .dn_wake(dn_wake[5]),
    .up_valid(up_valid[5]),
    .up_ready(up_ready[5]),
    .up_kind(up_kind[5]),
    .up_seq(up_seq[5]),
    .up_handle(up_handle[5]),
    .up_price(up_price[5]),
    .up_watermark(up_watermark[5]),
    .up_watermark_valid(up_watermark_valid[5]),
    .up_error_valid(up_error_valid[5]),
    .up_error_data(up_error_data[5])
  );

  pre_part u_part6 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[6*PART_CHAINS +: PART_CHAINS]),
    .scan_out(part_scan_out[6*PART_CHAINS +: PART_CHAINS]),
    .dn_valid(dn_valid[6]),
    .dn_ready(dn_ready[6]),
    .dn_op(dn_op[6]),
    .dn_lane(dn_lane[6]),
    .dn_data(dn_data[6]),
    .dn_wake(dn_wake[6]),
    .up_valid(up_valid[6]),
    .up_ready(up_ready[6]),
    .up_kind(up_kind[6]),
    .up_seq(up_seq[6]),
    .up_handle(up_handle[6]),
    .up_price(up_price[6]),
    .up_watermark(up_watermark[6]),
    .up_watermark_valid(up_watermark_valid[6]),
    .up_error_valid(up_error_valid[6]),
    .up_error_data(up_error_data[6])
  );

  pre_part u_part7 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(part_scan_in[7*PART_CHAINS +: PART_CHAINS]),
    .scan_out(part_scan_out[7*PART_CHAINS +: PART_CHAINS]),
    .dn_valid(dn_valid[7]),
    .dn_ready(dn_ready[7]),
    .dn_op(dn_op[7]),
    .dn_lane(dn_lane[7]),
    .dn_data(dn_data[7]),
    .dn_wake(dn_wake[7]),
    .up_valid(up_valid[7]),
    .up_ready(up_ready[7]),
    .up_kind(up_kind[7]),
    .up_seq(up_seq[7]),
    .up_handle(up_handle[7]),
    .up_price(up_price[7]),
    .up_watermark(up_watermark[7]),
    .up_watermark_valid(up_watermark_valid[7]),
    .up_error_valid(up_error_valid[7]),
    .up_error_data(up_error_data[7])
  );
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      up_item[p] = '{marker: up_kind[p], seq: up_seq[p], handle: up_handle[p], price: up_price[p]};
      up_bound[p] = '{known: up_watermark_valid[p], seq: up_watermark[p]};
    end
  end

  top_merge u_merge (
    .clk(core_clk),
    .rst_n(core_sync_n),
    .scan_en(scan_en),
    .scan_active(scan_active),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_item(up_item),
    .up_bound(up_bound),
    .root_valid(root_valid),
    .root_ready(root_ready),
    .root_item(root_item)
  );

  requeue u_requeue (
    .clk(core_clk),
    .rst_n(core_sync_n),
    .port_rst_n(core_port_n),
    .scan_en(scan_en),
    .root_valid(root_valid),
    .root_ready(root_ready),
    .root_item(root_item),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_data(rq_data),
    .stamp_write(stamp_write),
    .stamp_value(stamp_value),
    .head_tag(head_tag),
    .scan_retire(scan_retire),
    .next_stamp(next_stamp),
    .requeue_count(requeue_count),
    .scan_count(scan_count),
    .last_tag(last_tag),
    .last_tag_valid(last_tag_valid),
    .scan_cycles(scan_cycles),
    .scan_stalled(scan_stalled),
    .scan_drain(scan_drain)
  );

  hazard u_hazard (
    .clk(core_clk),
    .rst_n(core_sync_n),
    .port_rst_n(core_port_n),
    .scan_en(scan_en),
    .ports_open(ports_open),
    .hz_valid(hz_valid),
    .hz_ready(hz_ready),
    .hz_data(hz_data),
    .hz_ans_valid(hz_ans_valid),
    .hz_ans_data(hz_ans_data),
    .offset_bound(offset_bound),
    .alloc_valid(alloc_valid),
    .alloc_index(alloc_index),
    .alloc_instrument(alloc_instrument),
    .alloc_low(alloc_low),
    .alloc_high(alloc_high),
    .retire_valid(scan_retire),
    .retire_index(head_index),
    .held_count(held_count)
  );

  core_regs u_core_regs (
    .clk(core_clk),
    .rst_n(core_sync_n),
    .scan_en(scan_en),
    .cfg_rst_n(cfg_sync_n),
    .write_request(write_request),
    .write_index(write_index),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_acknowledge(write_acknowledge),
    .error_valid(up_error_valid),
    .error_data(up_error_data),
    .reject_valid(reject_valid),
    .reject_reason(reject_reason),
    .reject_op(reject_op),
    .reject_part(reject_part),
    .reject_lane(reject_lane),
    .stamp_write(stamp_write),
    .stamp_value(stamp_value),
    .next_stamp(next_stamp),
    .offset_bound(offset_bound),
    .entries_used(entries_used),
    .scan_active(scan_active),
    .held_count(held_count),
    .last_tag(last_tag),
    .last_tag_valid(last_tag_valid),
    .scan_count(scan_count),
    .requeue_count(requeue_count),
    .scan_cycles(scan_cycles),
    .scan_stalled(scan_stalled),
    .scan_wait(scan_wait),
    .scan_drain(scan_drain),
    .core_words(core_words)
  );

  cfg_regs u_cfg_regs (
    .clk(cfg_clk),
    .rst_n(cfg_sync_n),
    .port_rst_n(cfg_port_n),
    .scan_en(scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .max_offset(max_offset),
    .write_request(write_request),
    .write_index(write_index),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_acknowledge(write_acknowledge),
    .core_words(core_words)
  );

  // Partition chains pass the top only while scan_en is high, so in mission
  // mode their pins are constant and no path runs between them and the ports.
  assign part_scan_in = scan_in[SCAN_PORTS-1:TOP_CHAINS] & {PARTS*PART_CHAINS{scan_en}};
  assign scan_out[SCAN_PORTS-1:TOP_CHAINS] = part_scan_out & {PARTS*PART_CHAINS{scan_en}};

  // own chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
