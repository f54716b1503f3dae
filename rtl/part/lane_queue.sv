module lane_queue
  import pre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // projection of two slots through the queued ops
  input  logic [7:0]   first_slot,
  input  logic [7:0]   second_slot,
  output logic         first_hit,
  output logic         first_live,
  output logic         second_hit,
  output logic         second_live,

  // INSERT or MOVE offered, and accepted when push is high
  input  logic         offer,
  input  logic         push,
  input  logic         push_move,
  input  logic [7:0]   push_dest,
  input  logic [7:0]   push_source,
  input  logic         push_advance,
  input  logic [127:0] push_payload,

  // CANCEL of first_slot
  input  logic         cancel,
  output logic         clear_valid,
  output logic [7:0]   clear_slot,

  // oldest op, written by the lane
  input  logic         pop,
  output logic [$clog2(QUEUE_DEPTH+1)-1:0] count,
  output logic         head_move,
  output logic [7:0]   head_dest,
  output logic [7:0]   head_source,
  output logic         head_alive,
  output logic         head_advance,
  output logic [127:0] head_payload
);

  localparam int N = QUEUE_DEPTH;
  localparam int INDEX_W = $clog2(N);

  // entries in age order, index 0 oldest; payloads sit in a ring beside them
  logic         is_move [N];
  logic [7:0]   dest [N];
  logic [7:0]   source [N];
  logic         alive [N];
  logic         advance [N];
  logic [N-1:0] ancestors [N];
  logic [127:0] payload [N];
  logic [INDEX_W-1:0] wr_ptr;
  logic [INDEX_W-1:0] rd_ptr;

  // newest entry that touches each looked-up slot
  logic [INDEX_W-1:0] first_index;
  logic               first_as_dest;
  logic [INDEX_W-1:0] second_index;
  logic               second_as_dest;

  always_comb begin
    first_hit = 1'b0;
    first_index = '0;
    first_as_dest = 1'b0;
    second_hit = 1'b0;
    second_index = '0;
    second_as_dest = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (i < int'(count) && (dest[i] == first_slot || (is_move[i] && source[i] == first_slot))) begin
        first_hit = 1'b1;
        first_index = INDEX_W'(i);
        first_as_dest = (dest[i] == first_slot);
      end
      if (i < int'(count) && (dest[i] == second_slot || (is_move[i] && source[i] == second_slot))) begin
        second_hit = 1'b1;
        second_index = INDEX_W'(i);
        second_as_dest = (dest[i] == second_slot);
      end
    end
  end

  assign first_live = first_as_dest && alive[first_index];
  assign second_live = second_as_dest && alive[second_index];

  // cancel trace-back: the order and every queued op that carries it
  logic [N-1:0] chain;
  logic [N-1:0] kill;
  logic [INDEX_W-1:0] root;

  assign chain = (first_hit && first_live) ? (ancestors[first_index] | (N'(1) << first_index)) : '0;
  assign kill = cancel ? chain : '0;

  always_comb begin
    root = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (chain[i]) begin
        root = INDEX_W'(i);
      end
    end
  end

  // a chain that starts with a queued INSERT has nothing written yet
  assign clear_valid = cancel && (!first_hit || (first_live && is_move[root]));
  assign clear_slot = first_hit ? source[root] : first_slot;

  // new entry, its ancestors from the op that makes its source live
  logic [INDEX_W:0] push_index;
  logic [N-1:0] push_ancestors;

  assign push_index = (INDEX_W + 1)'(count) - (INDEX_W + 1)'(pop);
  assign push_ancestors = (push_move && first_hit && first_live) ? (ancestors[first_index] | (N'(1) << first_index)) : '0;

  // entry fields are written for every offered op, so that their enables do
  // not wait for the rejection decode; a rejected op leaves them in a free
  // place, because count and wr_ptr move only on push
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (pop && i + 1 < N) begin
        is_move[i] <= is_move[i + 1];
        dest[i] <= dest[i + 1];
        source[i] <= source[i + 1];
        advance[i] <= advance[i + 1];
        ancestors[i] <= ancestors[i + 1] >> 1;
      end
      if (offer && int'(push_index) == i) begin
        is_move[i] <= push_move;
        dest[i] <= push_dest;
        source[i] <= push_source;
        advance[i] <= push_advance;
        ancestors[i] <= pop ? (push_ancestors >> 1) : push_ancestors;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        alive[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < N; i++) begin
        if (pop && i + 1 < N) begin
          alive[i] <= alive[i + 1] && !kill[i + 1];
        end else if (!pop) begin
          alive[i] <= alive[i] && !kill[i];
        end
        if (push && int'(push_index) == i) begin
          alive[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end
      if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer) begin
      payload[wr_ptr] <= push_payload;
    end
  end

  // oldest op; a cancel in the cycle it is written still makes it dead
  assign head_move = is_move[0];
  assign head_dest = dest[0];
  assign head_source = source[0];
  assign head_alive = alive[0] && !kill[0];
  assign head_advance = advance[0];
  assign head_payload = payload[rd_ptr];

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

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !offer || (int'(count) < N));
  push_offered : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !push || offer);
  no_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !pop || (count != '0));

endmodule
