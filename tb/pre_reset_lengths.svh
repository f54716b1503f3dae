  // minimum reset lengths of the specification, each in cycles of the reset's own clock; the partition's is
  // that of its synchronous core_rst_n input
  localparam int CORE_RESET_CYCLES = 7;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int PART_RESET_CYCLES = 4;
