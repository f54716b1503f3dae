module lane_events
  import pre_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       event_new,
  input  logic [3:0] code,
  input  logic [1:0] op,
  input  logic [7:0] slot,
  input  logic       taken,
  output event_t     pending
);

  // the count saturates and the details stay those of the oldest event not yet reported
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending.count <= '0;
    end else if (taken) begin
      pending.count <= event_new ? 4'd1 : 4'd0;
    end else if (event_new && pending.count != 4'hf) begin
      pending.count <= pending.count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (event_new && (taken || pending.count == '0)) begin
      pending.code <= code;
      pending.op <= op;
      pending.slot <= slot;
    end
  end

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

  taken_when_pending : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !taken || (pending.count != '0));

endmodule
