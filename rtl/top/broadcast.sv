module broadcast
  import pre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic part_reset_early,

  input  logic [PARTS-1:0] send_valid,
  input  logic [1:0] send_op,
  input  logic [2:0] send_lane,
  input  logic [135:0] send_data,
  output logic [PARTS-1:0] delivered,
  input  logic [PARTS-1:0] order_wake,
  input  logic scan_wake,

  output logic [PARTS-1:0] part_rst_n,
  output logic [PARTS-1:0] dn_valid,
  input  logic [PARTS-1:0] dn_ready,
  output logic [PARTS-1:0][1:0] dn_op,
  output logic [PARTS-1:0][2:0] dn_lane,
  output logic [PARTS-1:0][135:0] dn_data,
  output logic [PARTS-1:0] dn_wake
);

  localparam int PLACES = 3;

  typedef struct packed {
    logic [1:0] op;
    logic [2:0] lane;
    logic [135:0] data;
  } transfer_t;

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

  for (genvar p = 0; p < PARTS; p++) begin : g_column
    logic column_clk;
    logic [PLACES-1:0] place_valid;
    transfer_t place [PLACES];
    logic head_leave;
    logic [PLACES-1:0] shifted_valid;
    transfer_t shifted [PLACES];
    logic [1:0] shifted_count;
    logic [PLACES-1:0] next_valid;
    transfer_t next_place [PLACES];
    transfer_t incoming;
    logic handed;

    // the wake register opens this column's gate one cycle before the
    // intake can send, because an op or scan start is visible in the
    // intake at least one cycle before it is sent
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dn_wake[p] <= 1'b1;
      end else begin
        dn_wake[p] <= order_wake[p] || scan_wake || send_valid[p] || place_valid != '0;
      end
    end

    clock_gate u_column_gate (
      .clk(clk),
      .enable(dn_wake[p] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(column_clk)
    );

    always_ff @(posedge clk) begin
      part_rst_n[p] <= rst_n && part_reset_early;
    end

    // three places, place 0 drives the pins
    assign head_leave = place_valid[0] && dn_ready[p];
    assign incoming = '{op: send_op, lane: send_lane, data: send_data};

    always_comb begin
      for (int k = 0; k < PLACES; k++) begin
        if (head_leave && k < PLACES - 1) begin
          shifted_valid[k] = place_valid[k+1];
          shifted[k] = place[k+1];
        end else if (head_leave) begin
          shifted_valid[k] = 1'b0;
          shifted[k] = place[k];
        end else begin
          shifted_valid[k] = place_valid[k];
          shifted[k] = place[k];
        end
      end
      shifted_count = {1'b0, shifted_valid[0]} + {1'b0, shifted_valid[1]} + {1'b0, shifted_valid[2]};
      for (int k = 0; k < PLACES; k++) begin
        next_valid[k] = shifted_valid[k];
        next_place[k] = shifted[k];
        if (send_valid[p] && shifted_count == 2'(k)) begin
          next_valid[k] = 1'b1;
          next_place[k] = incoming;
        end
      end
    end

    always_ff @(posedge column_clk) begin
      if (!rst_n) begin
        place_valid <= '0;
        handed <= 1'b0;
      end else begin
        place_valid <= next_valid;
        handed <= head_leave;
      end
    end

    always_ff @(posedge column_clk) begin
      for (int k = 0; k < PLACES; k++) begin
        place[k] <= next_place[k];
      end
    end

    assign delivered[p] = handed;
    assign dn_valid[p] = place_valid[0];
    assign dn_op[p] = place[0].op;
    assign dn_lane[p] = place[0].lane;
    assign dn_data[p] = place[0].data;

    always_ff @(posedge clk) begin
      if (reset_seen && rst_n === 1'b1 && send_valid[p] === 1'b1) begin
        assert (shifted_count < 2'(PLACES));
      end
    end
  end

endmodule
