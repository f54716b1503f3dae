module merge_node
  import pre_pkg::*;
#(
  parameter int FIFO_DEPTH = 4
) (
  input  logic   clk,
  input  logic   rst_n,
  input  logic   a_valid,
  output logic   a_ready,
  input  item_t  a_item,
  input  bound_t a_bound,
  input  logic   b_valid,
  output logic   b_ready,
  input  item_t  b_item,
  input  bound_t b_bound,
  output logic   out_valid,
  input  logic   out_ready,
  output item_t  out_item,
  output bound_t out_bound
);

  // each input holds a head register and FIFO_DEPTH - 1 entries behind it
  localparam int STORE = FIFO_DEPTH - 1;
  localparam int PTR_W = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_W = $clog2(STORE + 1);

  // side 0 is input a, side 1 is input b
  logic   in_valid [2];
  logic   in_ready [2];
  item_t  in_item [2];
  bound_t in_bound [2];
  logic   head_valid [2];
  item_t  head [2];
  logic   pop [2];

  assign in_valid[0] = a_valid;
  assign in_valid[1] = b_valid;
  assign in_item[0] = a_item;
  assign in_item[1] = b_item;
  assign in_bound[0] = a_bound;
  assign in_bound[1] = b_bound;
  assign a_ready = in_ready[0];
  assign b_ready = in_ready[1];

  // input queues
  for (genvar s = 0; s < 2; s++) begin : side
    item_t entry [STORE];
    item_t head_q;
    logic head_valid_q;
    logic [PTR_W-1:0] wr_ptr;
    logic [PTR_W-1:0] rd_ptr;
    logic [COUNT_W-1:0] count;
    logic store_empty;
    logic take;
    logic head_free;
    logic head_load;
    logic store_write;
    logic store_read;

    assign store_empty = (count == '0);
    assign in_ready[s] = (count != COUNT_W'(STORE));
    assign take = in_valid[s] && in_ready[s];
    assign head_free = !head_valid_q || pop[s];
    assign head_load = head_free && (!store_empty || take);
    assign store_read = head_free && !store_empty;
    assign store_write = take && !(head_free && store_empty);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q <= 1'b0;
        wr_ptr <= '0;
        rd_ptr <= '0;
        count <= '0;
      end else begin
        if (head_free) begin
          head_valid_q <= head_load;
        end
        if (store_write) begin
          wr_ptr <= (wr_ptr == PTR_W'(STORE - 1)) ? '0 : wr_ptr + 1'b1;
        end
        if (store_read) begin
          rd_ptr <= (rd_ptr == PTR_W'(STORE - 1)) ? '0 : rd_ptr + 1'b1;
        end
        if (store_write && !store_read) begin
          count <= count + 1'b1;
        end
        if (store_read && !store_write) begin
          count <= count - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (head_load) begin
        head_q <= store_empty ? in_item[s] : entry[rd_ptr];
      end
      if (store_write) begin
        entry[wr_ptr] <= in_item[s];
      end
    end

    assign head_valid[s] = head_valid_q;
    assign head[s] = head_q;
  end

  // keys of the two sides
  logic a_order;
  logic b_order;
  logic a_marker;
  logic b_marker;
  logic a_bound_usable;
  logic b_bound_usable;

  assign a_order = head_valid[0] && !head[0].marker;
  assign b_order = head_valid[1] && !head[1].marker;
  assign a_marker = head_valid[0] && head[0].marker;
  assign b_marker = head_valid[1] && head[1].marker;
  assign a_bound_usable = !head_valid[0] && !in_valid[0] && in_bound[0].known;
  assign b_bound_usable = !head_valid[1] && !in_valid[1] && in_bound[1].known;

  // serial compares, all three in parallel to keep the operand muxes off the loop
  logic a_not_after_b;
  logic a_not_after_b_bound;
  logic b_before_a_bound;

  assign a_not_after_b = !seq_before(head[1].seq, head[0].seq);
  assign a_not_after_b_bound = !seq_before(in_bound[1].seq, head[0].seq);
  assign b_before_a_bound = seq_before(head[1].seq, in_bound[0].seq);

  // pop decision, ties go to a
  logic a_wins;
  logic b_wins;
  logic both_markers;
  logic out_free;

  assign a_wins = a_order && (b_marker || (b_order && a_not_after_b) || (b_bound_usable && a_not_after_b_bound));
  assign b_wins = b_order && (a_marker || (a_order && !a_not_after_b) || (a_bound_usable && b_before_a_bound));
  assign both_markers = a_marker && b_marker;
  assign out_free = !out_valid || out_ready;
  assign pop[0] = out_free && (a_wins || both_markers);
  assign pop[1] = out_free && (b_wins || both_markers);

  // joined end marker: longest pass, any stall
  item_t joined;
  logic [15:0] longest;

  assign longest = (head[0].price[15:0] < head[1].price[15:0]) ? head[1].price[15:0] : head[0].price[15:0];

  always_comb begin
    joined = head[0];
    joined.price = {head[0].price[31] | head[1].price[31], 15'd0, longest};
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop[0] || pop[1] || (out_valid && !out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (pop[0] || pop[1]) begin
      out_item <= both_markers ? joined : (a_wins ? head[0] : head[1]);
    end
  end

  // bound for the output link, min of the keys
  logic key_known [2];
  logic key_infinite [2];
  logic [31:0] key_seq [2];
  bound_t bound_next;

  for (genvar s = 0; s < 2; s++) begin : key
    assign key_known[s] = head_valid[s] ? !head[s].marker : (!in_valid[s] && in_bound[s].known);
    assign key_infinite[s] = head_valid[s] && head[s].marker;
    assign key_seq[s] = head_valid[s] ? head[s].seq : in_bound[s].seq;
  end

  always_comb begin
    bound_next.known = (key_known[0] && (key_known[1] || key_infinite[1])) || (key_infinite[0] && key_known[1]);
    if (key_infinite[0]) begin
      bound_next.seq = key_seq[1];
    end else if (key_infinite[1]) begin
      bound_next.seq = key_seq[0];
    end else if (seq_before(key_seq[1], key_seq[0])) begin
      bound_next.seq = key_seq[1];
    end else begin
      bound_next.seq = key_seq[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_bound.known <= 1'b0;
    end else begin
      out_bound.known <= bound_next.known;
    end
  end

  always_ff @(posedge clk) begin
    out_bound.seq <= bound_next.seq;
  end

  // link rules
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

  one_winner : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(a_wins && b_wins));

endmodule
