# Timing ECO of the routed top: the last setup and hold misses are repaired
# on the routed database, timed on its extracted wires, and only the nets
# that the repair touched are routed again. The result is the routed
# database of the flow variant named in ECO_RESULTS, from which the stock
# finish steps write the final views.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# the extracted wires of the routed top, at both corners
set_propagated_clock [all_clocks]
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final.spef
}
source $::env(FLOW_SCRIPTS)/flow_sdc.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

puts "top_eco: before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set block [ord::get_db_block]

# Each net's pins and their places, so that a net whose pins the repair
# changed or moved can be found afterwards.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_pins $net]
}

# each placed cell's master, so that cells the repair left alone are known
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

remove_fillers
global_route -start_incremental

# setup first, then hold with the buffers it needs, each on its own margin
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) -verbose

# Unchanged cells stay where they are: the detailed placer moves only new
# and resized cells.
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
puts "top_eco: [llength $fixed] cells kept in place, [expr {[llength [$block getInsts]] - [llength $fixed]}] free to move"
detailed_placement
foreach inst $fixed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of nets whose pins changed are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "top_eco: $rerouted nets to route again"
global_route -end_incremental

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/5_route.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/5_route.sdc

puts "top_eco: done"
