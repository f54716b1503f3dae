export DESIGN_NAME = pre_part
export DESIGN_NICKNAME = pre_part
export PLATFORM = asap7
include $(MEMORY_MK)

# synthesis, done before the stock flow
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(DESIGN_SDC)
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/flow_sdc.tcl

# libraries: LVT base, SLVT on critical paths, slow corner
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(MEMORY_LEFS)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)

# floorplan: outline from the synthesis at four lanes (part_outline.tcl 8263 4)
export DIE_AREA = 0 0 155.682 140.670
export CORE_AREA = 2.160 2.160 153.522 138.510
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/part_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# macros, taps and grid
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/part_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/part_pdn.tcl

# placement and scan chains
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS_core_clk = 0 $(PART_SCAN_CHAINS)
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# clock tree: root gate at the pin, skew held to 30 ps, macros a stage ahead
# of their lane, port budgets read again behind it
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/part_clock.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 6
export POST_CTS_TCL = $(FLOW_SCRIPTS)/part_post_cts.tcl
