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

# Clock tree, built by part_clock.tcl and held (see the specification's
# Clocking section): leaf gates over 4 to 8 registers, split by place past
# 20 um, branch gates over 4 to 8 leaf gates past 80 um, a trunk leaf over
# up to 8 branch gates, macros 35 ps ahead of their lane. The branch level
# takes the DC gates, whose drive the 80 um groups need and whose clock pins
# are alike. The tree step builds nothing more.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/part_clock.tcl
export TREE_LEAF_FANOUT = 8
export TREE_LEAF_SPAN = 20
export TREE_BRANCH_FANOUT = 8
export TREE_BRANCH_SPAN = 80
export TREE_REGION_FANOUT = 8
export TREE_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TREE_BRANCH_GATE = ICGx5p33DC_ASAP7_75t_R
export TREE_BRANCH_SIZES = ICGx2p67DC_ASAP7_75t_R ICGx4DC_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R
export TREE_LEAF_GATE = ICGx3_ASAP7_75t_R
export TREE_GATE_SIZES = ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
export TREE_MACRO_GATES = ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx2p67DC_ASAP7_75t_R ICGx4DC_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R
export TREE_MACRO_OFFSET = 35
export TREE_FREE_BUFFER = BUFx2_ASAP7_75t_L
export TREE_FREE_LEAD = 20
export TREE_MAX_SLEW = 60
export CTS_ARGS = -clk_nets core_clk

# Port budgets read again behind the tree, then timing repair. A hold margin
# of 8 ps leaves sign-off hold at 7.6 ps at FF, above the 6 ps that flat
# timing takes from a block; 6 ps left 5.5 ps (runs/part_clock_tree_trial.rst).
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 8
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
