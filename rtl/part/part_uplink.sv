module part_uplink
  import pre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // root of the lane merge
  input  logic             root_valid,
  output logic             root_ready,
  input  item_t            root_item,
  input  bound_t           root_bound,

  // lane error events
  input  event_t           reject_event [LANES],
  input  event_t           parity_event [LANES],
  output logic [LANES-1:0] reject_taken,
  output logic [LANES-1:0] parity_taken,

  // partition port
  output logic             up_valid,
  input  logic             up_ready,
  output logic             up_kind,
  output logic [31:0]      up_seq,
  output logic [31:0]      up_handle,
  output logic [31:0]      up_price,
  output logic [31:0]      up_watermark,
  output logic             up_watermark_valid,
  output logic             up_error_valid,
  output logic [23:0]      up_error_data,
  output logic             busy
);

  // two-entry slice, so the ready toward the merge is a register
  item_t out_item;
  item_t spare_item;
  logic  spare_valid;
  logic  root_take;
  logic  out_free;

  assign root_ready = !spare_valid;
  assign root_take = root_valid && root_ready;
  assign out_free = !up_valid || up_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        up_valid <= spare_valid || root_take;
        spare_valid <= 1'b0;
      end else if (root_take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // the kind bit resets so that up_kind is never unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_item.marker <= 1'b0;
    end else if (out_free && spare_valid) begin
      out_item.marker <= spare_item.marker;
    end else if (out_free && root_take) begin
      out_item.marker <= root_item.marker;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && spare_valid) begin
      out_item.seq <= spare_item.seq;
      out_item.handle <= spare_item.handle;
      out_item.price <= spare_item.price;
    end else if (out_free && root_take) begin
      out_item.seq <= root_item.seq;
      out_item.handle <= root_item.handle;
      out_item.price <= root_item.price;
    end
    if (!out_free && root_take) begin
      spare_item <= root_item;
    end
  end

  assign up_kind = out_item.marker;
  assign up_seq = out_item.seq;
  assign up_handle = out_item.handle;
  assign up_price = out_item.price;

  // bound rides in the same register; an item offered by the root voids it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_watermark_valid <= 1'b0;
    end else begin
      up_watermark_valid <= root_bound.known && !root_valid;
    end
  end

  always_ff @(posedge clk) begin
    up_watermark <= root_bound.seq;
  end

  // error reports, round robin over lanes and kinds (requester 2 * lane + kind)
  localparam int REQUESTERS = 2 * LANES;
  localparam int INDEX_W = $clog2(REQUESTERS);

  event_t request [REQUESTERS];
  logic [REQUESTERS-1:0] pending;
  logic [INDEX_W-1:0] first;
  logic [INDEX_W-1:0] grant;
  logic granted;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      request[2*l] = reject_event[l];
      request[2*l+1] = parity_event[l];
      pending[2*l] = (reject_event[l].count != '0);
      pending[2*l+1] = (parity_event[l].count != '0);
    end
  end

  always_comb begin
    int index;
    granted = 1'b0;
    grant = '0;
    for (int k = 0; k < REQUESTERS; k++) begin
      index = int'(first) + k;
      if (index >= REQUESTERS) begin
        index = index - REQUESTERS;
      end
      if (!granted && pending[index]) begin
        granted = 1'b1;
        grant = INDEX_W'(index);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      reject_taken[l] = granted && (int'(grant) == 2*l);
      parity_taken[l] = granted && (int'(grant) == 2*l+1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
      up_error_valid <= 1'b0;
    end else begin
      up_error_valid <= granted;
      if (granted) begin
        first <= (int'(grant) == REQUESTERS - 1) ? '0 : grant + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      up_error_data <= {grant[0], request[grant].count, request[grant].code, request[grant].op, 3'(grant >> 1), 2'b00, request[grant].slot};
    end
  end

  assign busy = up_valid || spare_valid || up_error_valid;

endmodule
