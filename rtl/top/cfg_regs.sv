module cfg_regs
  import pre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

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
  output logic [1:0] axi_rresp,

  output logic [16:0] max_offset,
  output logic write_request,
  output logic [3:0] write_index,
  output logic [31:0] write_data,
  output logic [3:0] write_strobe,
  input  logic write_acknowledge,
  input  logic [15:0][31:0] core_words
);

  localparam logic [31:0] ID_VALUE = {24'h505245, 4'(LANES), 4'd1};
  localparam logic [16:0] MAX_OFFSET_RESET = 17'h08000;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_MAX_OFFSET = 10'h001;
  localparam logic [9:0] ADDR_NEXT_STAMP = 10'h002;
  localparam logic [9:0] ADDR_REJECT_COUNT = 10'h008;
  localparam logic [9:0] ADDR_REJECT_INFO = 10'h009;
  localparam logic [9:0] ADDR_PARITY_COUNT = 10'h00a;
  localparam logic [9:0] ADDR_PARITY_INFO = 10'h00b;
  localparam logic [9:0] ADDR_LAST_CORE = 10'h00e;

  logic cfg_enable;
  logic cfg_clk;

  logic address_held;
  logic [9:0] address;
  logic data_held;
  logic [31:0] data;
  logic [3:0] strobe;
  logic write_go;
  logic write_issued;
  logic core_target;
  logic core_waiting;
  logic write_done;
  logic response_valid;

  logic read_held;
  logic [9:0] read_address;
  logic read_valid;
  logic [31:0] read_data;
  logic [31:0] read_word;

  assign core_waiting = write_request != write_acknowledge;
  assign cfg_enable = axi_awvalid || axi_wvalid || axi_arvalid || address_held || data_held || read_held
                   || response_valid || read_valid || core_waiting || !rst_n;

  clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_enable),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  assign axi_awready = port_rst_n && !address_held;
  assign axi_wready = port_rst_n && !data_held;
  assign axi_arready = port_rst_n && !read_held;
  assign axi_bvalid = port_rst_n && response_valid;
  assign axi_bresp = 2'b00;
  assign axi_rvalid = port_rst_n && read_valid;
  assign axi_rdata = read_data;
  assign axi_rresp = 2'b00;

  // write path
  assign core_target = address == ADDR_NEXT_STAMP || address == ADDR_REJECT_COUNT || address == ADDR_REJECT_INFO
                    || address == ADDR_PARITY_COUNT || address == ADDR_PARITY_INFO;
  assign write_go = address_held && data_held && !response_valid && !write_issued;
  assign write_done = (write_go && !core_target) || (write_issued && !core_waiting);

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      response_valid <= 1'b0;
      write_issued <= 1'b0;
      write_request <= 1'b0;
      max_offset <= MAX_OFFSET_RESET;
    end else begin
      if (axi_awvalid && axi_awready) begin
        address_held <= 1'b1;
      end else if (write_done) begin
        address_held <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        data_held <= 1'b1;
      end else if (write_done) begin
        data_held <= 1'b0;
      end
      if (write_done) begin
        response_valid <= 1'b1;
      end else if (axi_bready) begin
        response_valid <= 1'b0;
      end
      if (write_go && core_target) begin
        write_issued <= 1'b1;
      end else if (write_done) begin
        write_issued <= 1'b0;
      end
      if (write_go && core_target) begin
        write_request <= !write_request;
      end
      if (write_go && address == ADDR_MAX_OFFSET) begin
        if (strobe[0]) begin
          max_offset[7:0] <= data[7:0];
        end
        if (strobe[1]) begin
          max_offset[15:8] <= data[15:8];
        end
        if (strobe[2]) begin
          max_offset[16] <= data[16];
        end
      end
    end
  end

  // write address, data and the request to the core
  always_ff @(posedge cfg_clk) begin
    if (axi_awvalid && axi_awready) begin
      address <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      data <= axi_wdata;
      strobe <= axi_wstrb;
    end
    if (write_go && core_target) begin
      write_index <= address[3:0];
      write_data <= data;
      write_strobe <= strobe;
    end
  end

  // read path
  always_comb begin
    if (read_address == ADDR_ID) begin
      read_word = ID_VALUE;
    end else if (read_address == ADDR_MAX_OFFSET) begin
      read_word = {15'd0, max_offset};
    end else if (read_address <= ADDR_LAST_CORE) begin
      read_word = core_words[read_address[3:0]];
    end else begin
      read_word = 32'd0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      read_held <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        read_held <= 1'b1;
      end else if (read_held && !read_valid) begin
        read_held <= 1'b0;
      end
      if (read_held && !read_valid) begin
        read_valid <= 1'b1;
      end else if (axi_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (axi_arvalid && axi_arready) begin
      read_address <= axi_araddr[11:2];
    end
    if (read_held && !read_valid) begin
      read_data <= read_word;
    end
  end

endmodule
