module hazard
  import pre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,
  input  logic ports_open,

  input  logic hz_valid,
  output logic hz_ready,
  input  logic [47:0] hz_data,
  output logic [1:0] hz_ans_valid,
  output logic [17:0] hz_ans_data,

  input  logic [16:0] offset_bound,
  input  logic alloc_valid,
  input  logic [2:0] alloc_index,
  input  logic [7:0] alloc_instrument,
  input  logic [31:0] alloc_low,
  input  logic [31:0] alloc_high,
  input  logic retire_valid,
  input  logic [2:0] retire_index,

  output logic [2:0] held_count
);

  localparam int ENTRIES = 8;
  localparam int PLACES = 4;

  logic hazard_enable;
  logic hazard_clk;
  logic query_open;
  logic query_accept;

  logic [ENTRIES-1:0] entry_valid;
  logic [7:0] entry_instrument [ENTRIES];
  logic [31:0] entry_low [ENTRIES];
  logic [31:0] entry_high [ENTRIES];
  logic [ENTRIES-1:0] retire_hit;

  // query pipeline
  logic accepted_valid;
  logic [7:0] accepted_id;
  logic [7:0] accepted_instrument;
  logic [31:0] accepted_price;
  logic [32:0] accepted_upper;
  logic [32:0] accepted_lower;

  logic tested_valid;
  logic [7:0] tested_id;
  logic [7:0] tested_instrument;
  logic [32:0] tested_upper;
  logic tested_lower_negative;
  logic [31:0] tested_lower;
  logic [ENTRIES-1:0] tested_eligible;
  logic [ENTRIES-1:0] holding;
  logic store;

  // held store, place 0 the oldest
  logic [PLACES-1:0] place_valid;
  logic [7:0] place_id [PLACES];
  logic [ENTRIES-1:0] place_mask [PLACES];
  logic [ENTRIES-1:0] live_mask [PLACES];
  logic [PLACES-1:0] place_free;
  logic release_any;
  logic [1:0] release_place;
  logic [PLACES-1:0] next_valid;
  logic [7:0] next_id [PLACES];
  logic [ENTRIES-1:0] next_mask [PLACES];
  logic [2:0] kept_count;
  logic [2:0] held_next;

  logic answer_valid [2];
  logic [7:0] answer_id [2];

  assign hazard_enable = accepted_valid || tested_valid || place_valid != '0
                      || answer_valid[0] || answer_valid[1] || alloc_valid || retire_valid || !rst_n;

  clock_gate u_hazard_gate (
    .clk(clk),
    .enable(hazard_enable),
    .test_enable(scan_en),
    .gated_clk(hazard_clk)
  );

  // entries
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      retire_hit[e] = retire_valid && retire_index == 3'(e);
    end
  end

  always_ff @(posedge hazard_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_valid && alloc_index == 3'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (retire_hit[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge hazard_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_valid && alloc_index == 3'(e)) begin
        entry_instrument[e] <= alloc_instrument;
        entry_low[e] <= alloc_low;
        entry_high[e] <= alloc_high;
      end
    end
  end

  // query accepted in cycle t: band edges in t+1, test in t+2, answer in t+3
  assign query_accept = hz_valid && hz_ready;
  assign accepted_upper = {1'b0, accepted_price} + {16'd0, offset_bound};
  assign accepted_lower = {1'b0, accepted_price} - {16'd0, offset_bound};

  // The query register runs on the free clock and loads the port every
  // cycle, so the gate's enable never waits for hz_valid; it is read only in
  // the cycle after an acceptance.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_valid <= 1'b0;
    end else begin
      accepted_valid <= query_accept;
    end
  end

  always_ff @(posedge clk) begin
    accepted_id <= hz_data[47:40];
    accepted_instrument <= hz_data[39:32];
    accepted_price <= hz_data[31:0];
  end

  always_ff @(posedge hazard_clk) begin
    if (!rst_n) begin
      tested_valid <= 1'b0;
    end else begin
      tested_valid <= accepted_valid;
    end
  end

  always_ff @(posedge hazard_clk) begin
    if (accepted_valid) begin
      tested_id <= accepted_id;
      tested_instrument <= accepted_instrument;
      tested_upper <= accepted_upper;
      tested_lower_negative <= accepted_lower[32];
      tested_lower <= accepted_lower[31:0];
      // entries valid now were accepted before the query's cycle
      tested_eligible <= entry_valid;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      holding[e] = tested_eligible[e] && entry_valid[e] && !retire_hit[e]
                && tested_instrument == entry_instrument[e]
                && tested_upper >= {1'b0, entry_low[e]}
                && (tested_lower_negative || tested_lower <= entry_high[e]);
    end
  end

  assign store = tested_valid && holding != '0;

  // release and compaction
  always_comb begin
    for (int k = 0; k < PLACES; k++) begin
      live_mask[k] = place_mask[k] & ~retire_hit;
      place_free[k] = place_valid[k] && live_mask[k] == '0;
    end
  end

  always_comb begin
    release_any = 1'b0;
    release_place = 2'd0;
    for (int k = PLACES - 1; k >= 0; k--) begin
      if (place_free[k]) begin
        release_any = 1'b1;
        release_place = 2'(k);
      end
    end
  end

  assign held_count = {2'd0, place_valid[0]} + {2'd0, place_valid[1]} + {2'd0, place_valid[2]} + {2'd0, place_valid[3]};
  assign kept_count = held_count - {2'd0, release_any};

  always_comb begin
    for (int k = 0; k < PLACES; k++) begin
      if (release_any && 2'(k) >= release_place && k < PLACES - 1) begin
        next_valid[k] = place_valid[k+1];
        next_id[k] = place_id[k+1];
        next_mask[k] = live_mask[k+1];
      end else if (release_any && 2'(k) >= release_place) begin
        next_valid[k] = 1'b0;
        next_id[k] = 8'd0;
        next_mask[k] = '0;
      end else begin
        next_valid[k] = place_valid[k];
        next_id[k] = place_id[k];
        next_mask[k] = live_mask[k];
      end
      if (store && kept_count == 3'(k)) begin
        next_valid[k] = 1'b1;
        next_id[k] = tested_id;
        next_mask[k] = holding;
      end
    end
  end

  assign held_next = kept_count + {2'd0, store};

  always_ff @(posedge hazard_clk) begin
    if (!rst_n) begin
      place_valid <= '0;
      answer_valid[0] <= 1'b0;
      answer_valid[1] <= 1'b0;
    end else begin
      place_valid <= next_valid;
      answer_valid[0] <= tested_valid && holding == '0;
      answer_valid[1] <= release_any;
    end
  end

  always_ff @(posedge hazard_clk) begin
    for (int k = 0; k < PLACES; k++) begin
      place_id[k] <= next_id[k];
      place_mask[k] <= next_mask[k];
    end
    if (tested_valid) begin
      answer_id[0] <= tested_id;
    end
    if (release_any) begin
      answer_id[1] <= place_id[release_place];
    end
  end

  assign hz_ans_valid = {answer_valid[1] && port_rst_n, answer_valid[0] && port_rst_n};
  assign hz_ans_data = {1'b1, answer_id[1], 1'b0, answer_id[0]};

  // a query accepted in the next cycle may find every in-flight query held,
  // and a query released now still counts as held in the cycle of its answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_open <= 1'b0;
    end else begin
      query_open <= ports_open && held_next + {2'd0, release_any} + {2'd0, query_accept} + {2'd0, accepted_valid} < 3'(PLACES);
    end
  end

  assign hz_ready = query_open && port_rst_n;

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

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1 && store === 1'b1) begin
      assert (kept_count < 3'(PLACES));
    end
  end

endmodule
