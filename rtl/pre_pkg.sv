package pre_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int PARTS = 8;
  localparam int SLOTS = 256;
  localparam int PART_CHAINS = 34;
  localparam int TOP_CHAINS = 40;
  localparam int SCAN_PORTS = TOP_CHAINS + PARTS * PART_CHAINS;

  // order path op codes
  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_CANCEL = 2'd1;
  localparam logic [1:0] OP_MOVE = 2'd2;
  localparam logic [1:0] OP_SCAN = 2'd3;

  // peg types and sides
  localparam logic [1:0] PEG_PRIMARY = 2'd0;
  localparam logic [1:0] PEG_MIDPOINT = 2'd1;
  localparam logic [1:0] PEG_MARKET = 2'd2;
  localparam logic SIDE_BUY = 1'b0;
  localparam logic SIDE_SELL = 1'b1;

  // reject reasons, lowest applicable wins
  localparam logic [3:0] REJ_OPCODE = 4'd1;
  localparam logic [3:0] REJ_LANE = 4'd2;
  localparam logic [3:0] REJ_PARITY = 4'd3;
  localparam logic [3:0] REJ_RESERVED = 4'd4;
  localparam logic [3:0] REJ_PEG = 4'd5;
  localparam logic [3:0] REJ_OFFSET = 4'd6;
  localparam logic [3:0] REJ_TAIL_LIVE = 4'd7;
  localparam logic [3:0] REJ_SOURCE_DEAD = 4'd8;
  localparam logic [3:0] REJ_DEST_LIVE = 4'd9;

  // record data fields, data[125:0]
  localparam int F_HANDLE = 0;
  localparam int F_SEQUENCE = 32;
  localparam int F_LIMIT = 64;
  localparam int F_OFFSET = 96;
  localparam int F_INSTRUMENT = 112;
  localparam int F_PEG = 120;
  localparam int F_SIDE = 122;
  localparam int F_RESERVED = 123;

  typedef struct packed {
    logic [2:0] reserved;
    logic side;
    logic [1:0] peg;
    logic [7:0] instrument;
    logic [15:0] offset;
    logic [31:0] limit;
    logic [31:0] seq;
    logic [31:0] handle;
  } record_t;

  // item on the merge links; an end marker carries the pass length and the deferral flag in price
  typedef struct packed {
    logic marker;
    logic [31:0] seq;
    logic [31:0] handle;
    logic [31:0] price;
  } item_t;

  typedef struct packed {
    logic known;
    logic [31:0] seq;
  } bound_t;

  // lane queue and output buffer sizes
  localparam int QUEUE_DEPTH = 4;
  localparam int LANE_FIFO_DEPTH = 6;

  // one reference price set, midpoints precomputed
  typedef struct packed {
    logic [31:0] bid;
    logic [31:0] ask;
    logic [31:0] mid_floor;
    logic [31:0] mid_ceil;
  } quote_t;

  typedef struct packed {
    logic [7:0] instrument;
    quote_t old_quote;
    quote_t new_quote;
  } scan_ref_t;

  // pending error events of one kind in one lane
  typedef struct packed {
    logic [3:0] count;
    logic [3:0] code;
    logic [1:0] op;
    logic [7:0] slot;
  } event_t;

  // scan start latency, queue exit to the downlink pins and pins to the lane queue
  localparam int TOP_DOWNLINK_CYCLES = 2;
  localparam int PART_DOWNLINK_CYCLES = 3;
  localparam int BROADCAST_CYCLES = TOP_DOWNLINK_CYCLES + PART_DOWNLINK_CYCLES;

  // record image <-> data and parity
  function automatic logic [125:0] image_data(input logic [127:0] image);
    return {image[126:64], image[62:0]};
  endfunction

  function automatic logic [127:0] data_image(input logic [125:0] data);
    logic [63:0] bank0;
    logic [63:0] bank1;
    bank0 = {1'b0, data[62:0]};
    bank1 = {1'b0, data[125:63]};
    bank0[63] = ^data[62:0];
    bank1[63] = ^data[125:63];
    return {bank1, bank0};
  endfunction

  // serial-number compare: a before b
  function automatic logic seq_before(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return diff[31];
  endfunction

endpackage
