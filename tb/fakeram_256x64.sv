`timescale 1ns/1ps

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  int unsigned identity;
  int unsigned index;

  initial identity = pre_fault_pkg::enroll($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (index = 0; index < 256; index++)
          mem[index] <= 'x;
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

  always @(posedge clk)
    pre_fault_pkg::clocked(identity, ce_in, we_in, addr_in);

  // fault hook, on its own strobe because the macro clock may be gated off
  always @(posedge pre_fault_pkg::strobe) begin
    if (pre_fault_pkg::targets(pre_fault_pkg::request.slot, mem[pre_fault_pkg::request.slot])) begin
      mem[pre_fault_pkg::request.slot] = mem[pre_fault_pkg::request.slot] ^ pre_fault_pkg::request.mask;
      pre_fault_pkg::record_hit();
    end
  end

endmodule
