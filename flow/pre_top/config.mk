export DESIGN_NAME = pre_top
export DESIGN_NICKNAME = pre_top
export PLATFORM = asap7

# synthesis, done before the stock flow; the partitions are hardened blocks
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(DESIGN_SDC)
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/flow_sdc.tcl

# libraries: LVT base, SLVT on critical paths, slow corner
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PART_ABSTRACT_LEF)
export ADDITIONAL_LIBS = $(PART_ABSTRACT_LIB)

# Floorplan, in um: a 2:1 die of two rows of four partitions (155.682 x
# 140.67) with 8 um channels across, 4.7 um channels at the edges and the
# 40.5 um spine between the rows, where alone rows of cells stay.
export DIE_AREA = 0 0 662.58 331.29
export CORE_AREA = 2.16 2.16 660.42 329.13
export TOP_SPINE_HEIGHT = 40.5
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# partitions, taps and grid
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_partitions.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# placement and scan chains: the last own chain takes the cfg_clk flops
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_PLAIN_FLOPS = u_core_reset.* u_cfg_reset.*
export SCAN_CHAINS_core_clk = 0 $(shell expr $(TOP_SCAN_CHAINS) - 1)
export SCAN_CHAINS_cfg_clk = $(shell expr $(TOP_SCAN_CHAINS) - 1) 1
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Clock tree: the core_clk trunk from the spine centre to the columns, skew
# held to 30 ps, the cfg_clk root delayed to meet the core_clk registers, and
# port budgets read again behind it.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_clock.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 6
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl

# final report: resistance of the power-only layers
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_rc.tcl
