# port budgets follow the tree's mean arrival, so read the constraints again
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
source $::env(FLOW_SCRIPTS)/flow_sdc.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
