module core_regs
  import pre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_rst_n,

  input  logic write_request,
  input  logic [3:0] write_index,
  input  logic [31:0] write_data,
  input  logic [3:0] write_strobe,
  output logic write_acknowledge,

  input  logic [PARTS-1:0] error_valid,
  input  logic [PARTS-1:0][23:0] error_data,
  input  logic reject_valid,
  input  logic [3:0] reject_reason,
  input  logic [1:0] reject_op,
  input  logic [2:0] reject_part,
  input  logic [2:0] reject_lane,

  output logic stamp_write,
  output logic [31:0] stamp_value,
  input  logic [31:0] next_stamp,

  input  logic [16:0] offset_bound,
  input  logic [3:0] entries_used,
  input  logic scan_active,
  input  logic [2:0] held_count,
  input  logic [23:0] last_tag,
  input  logic last_tag_valid,
  input  logic [31:0] scan_count,
  input  logic [31:0] requeue_count,
  input  logic [15:0] scan_cycles,
  input  logic scan_stalled,
  input  logic [15:0] scan_wait,
  input  logic [15:0] scan_drain,
  output logic [15:0][31:0] core_words
);

  localparam logic [3:0] INDEX_NEXT_STAMP = 4'h2;
  localparam logic [3:0] INDEX_REJECT_COUNT = 4'h8;
  localparam logic [3:0] INDEX_REJECT_INFO = 4'h9;
  localparam logic [3:0] INDEX_PARITY_COUNT = 4'ha;
  localparam logic [3:0] INDEX_PARITY_INFO = 4'hb;

  logic errors_enable;
  logic errors_clk;
  logic apply;

  logic reject_count_clear;
  logic reject_info_clear;
  logic parity_count_clear;
  logic parity_info_clear;

  logic [PARTS-1:0] report_valid;
  logic [PARTS-1:0][23:0] report;
  logic own_reject_valid;
  logic [11:0] own_reject;
  logic [7:0] reject_sum;
  logic [7:0] parity_sum;
  logic [7:0] reject_events;
  logic [7:0] parity_events;
  logic [32:0] reject_total;
  logic [32:0] parity_total;

  logic reject_found;
  logic [11:0] reject_first;
  logic parity_found;
  logic [17:0] parity_first;

  logic [31:0] reject_count;
  logic reject_info_valid;
  logic [11:0] reject_info;
  logic [31:0] parity_count;
  logic parity_info_valid;
  logic [17:0] parity_info;

  // the acknowledge follows the request in every cycle, also in reset,
  // so a request is applied at most once and never after a reset
  assign apply = rst_n && cfg_rst_n && write_request != write_acknowledge;

  always_ff @(posedge clk) begin
    write_acknowledge <= write_request;
  end

  assign stamp_write = apply && write_index == INDEX_NEXT_STAMP;
  assign reject_count_clear = apply && write_index == INDEX_REJECT_COUNT;
  assign reject_info_clear = apply && write_index == INDEX_REJECT_INFO && write_strobe[3] && write_data[31];
  assign parity_count_clear = apply && write_index == INDEX_PARITY_COUNT;
  assign parity_info_clear = apply && write_index == INDEX_PARITY_INFO && write_strobe[3] && write_data[31];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      stamp_value[8*b +: 8] = write_strobe[b] ? write_data[8*b +: 8] : next_stamp[8*b +: 8];
    end
  end

  assign errors_enable = error_valid != '0 || reject_valid || report_valid != '0 || own_reject_valid
                      || reject_events != 8'd0 || parity_events != 8'd0 || apply || !rst_n;

  clock_gate u_errors_gate (
    .clk(clk),
    .enable(errors_enable),
    .test_enable(scan_en),
    .gated_clk(errors_clk)
  );

  // reports registered at the spine
  always_ff @(posedge errors_clk) begin
    if (!rst_n) begin
      report_valid <= '0;
      own_reject_valid <= 1'b0;
    end else begin
      report_valid <= error_valid;
      own_reject_valid <= reject_valid;
    end
  end

  always_ff @(posedge errors_clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (error_valid[p]) begin
        report[p] <= error_data[p];
      end
    end
    if (reject_valid) begin
      own_reject <= {reject_reason, reject_op, reject_part, reject_lane};
    end
  end

  // event sums and the first event of the cycle
  always_comb begin
    reject_sum = {7'd0, own_reject_valid};
    parity_sum = 8'd0;
    for (int p = 0; p < PARTS; p++) begin
      if (report_valid[p] && !report[p][23]) begin
        reject_sum = reject_sum + {4'd0, report[p][22:19]};
      end
      if (report_valid[p] && report[p][23]) begin
        parity_sum = parity_sum + {4'd0, report[p][22:19]};
      end
    end
  end

  always_comb begin
    reject_found = own_reject_valid;
    reject_first = own_reject;
    parity_found = 1'b0;
    parity_first = 18'd0;
    for (int p = PARTS - 1; p >= 0; p--) begin
      if (report_valid[p] && !report[p][23] && !own_reject_valid) begin
        reject_found = 1'b1;
        reject_first = {report[p][18:15], report[p][14:13], 3'(p), report[p][12:10]};
      end
      if (report_valid[p] && report[p][23]) begin
        parity_found = 1'b1;
        parity_first = {report[p][16:15], 2'd0, 3'(p), report[p][12:10], report[p][7:0]};
      end
    end
  end

  assign reject_total = {1'b0, reject_count} + {25'd0, reject_events};
  assign parity_total = {1'b0, parity_count} + {25'd0, parity_events};

  // a clearing write applies before the events of its cycle
  always_ff @(posedge errors_clk) begin
    if (!rst_n) begin
      reject_events <= 8'd0;
      parity_events <= 8'd0;
      reject_count <= 32'd0;
      parity_count <= 32'd0;
      reject_info_valid <= 1'b0;
      reject_info <= 12'd0;
      parity_info_valid <= 1'b0;
      parity_info <= 18'd0;
    end else begin
      reject_events <= reject_sum;
      parity_events <= parity_sum;
      if (reject_count_clear) begin
        reject_count <= {24'd0, reject_events};
      end else begin
        reject_count <= reject_total[32] ? 32'hffffffff : reject_total[31:0];
      end
      if (parity_count_clear) begin
        parity_count <= {24'd0, parity_events};
      end else begin
        parity_count <= parity_total[32] ? 32'hffffffff : parity_total[31:0];
      end
      if ((reject_info_clear || !reject_info_valid) && reject_found) begin
        reject_info_valid <= 1'b1;
        reject_info <= reject_first;
      end else if (reject_info_clear) begin
        reject_info_valid <= 1'b0;
        reject_info <= 12'd0;
      end
      if ((parity_info_clear || !parity_info_valid) && parity_found) begin
        parity_info_valid <= 1'b1;
        parity_info <= parity_first;
      end else if (parity_info_clear) begin
        parity_info_valid <= 1'b0;
        parity_info <= 18'd0;
      end
    end
  end

  // read words by word address
  always_comb begin
    core_words = '0;
    core_words[2] = next_stamp;
    core_words[3] = {15'd0, offset_bound};
    core_words[4] = {23'd0, !rst_n, held_count, scan_active, entries_used};
    core_words[5] = {last_tag_valid, 7'd0, last_tag};
    core_words[6] = scan_count;
    core_words[7] = requeue_count;
    core_words[8] = reject_count;
    core_words[9] = {reject_info_valid, 19'd0, reject_info};
    core_words[10] = parity_count;
    core_words[11] = {parity_info_valid, 13'd0, parity_info};
    core_words[12] = {scan_stalled, 15'd0, scan_cycles};
    core_words[13] = {16'd0, scan_wait};
    core_words[14] = {16'd0, scan_drain};
  end

endmodule
