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

# The port budgets follow the registers' mean clock arrival, which the
# flow's constraints fixed when the tree was built; they are read again on
# the routed tree, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/flow_sdc.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)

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

# The flow's hold repair, timed on constraints fixed when the tree was built,
# left port paths 40 to 80 ps over their hold at FF, with setup missed by a
# few ps at SS. Hold buffers on the paths within ECO_UNPAD_MARGIN of their
# setup are taken out, and the hold repair below puts back what the routed
# tree needs. The margin is wide, because sign-off's own extraction read
# long port wires up to 12 ps slower than the flow's.
set padded {}
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_UNPAD_MARGIN) -group_path_count 5000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    if {[string match {hold[0-9]*} $name] && [get_property [get_property $cell liberty_cell] is_buffer]} {
      dict set padded $name 1
    }
  }
}
puts "top_eco: [dict size $padded] hold buffers on paths within the setup margin taken out"
if {[dict size $padded] > 0} {
  remove_buffers [get_cells [dict keys $padded]]
}

# Setup first, then hold with the buffers it needs, each on its own margin;
# hold buffers may not take a path's setup slack below ECO_HOLD_SETUP_MARGIN.
proc repair_setup {} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
}
proc repair_hold {} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) \
    -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) -verbose
}
repair_setup
repair_hold

# Hold buffers on long wires left slews over the cells' limit (0.50 ns
# against 0.32 at SS), so the slews are repaired after each hold repair,
# and setup and hold once more between them.
repair_design -verbose
repair_setup
repair_hold
repair_design -verbose

# The last slew repair can buffer a long port wire again after the setup
# repair has passed it, and the setup repair then sets such a far-behind
# end apart and leaves it (a west input path at -81 ps, whose five small
# buffers each drive about 120 um). The buffers of each end that still
# misses setup take the strongest size of their threshold voltage.
set strengthened 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  foreach point [lrange [get_property $path points] 1 end] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || [string match {hold[0-9]*} [get_full_name $cell]]} continue
    set master [get_property $cell liberty_cell]
    if {![get_property $master is_buffer]} continue
    if {[regexp {^BUF[^_]*_ASAP7_75t_(L|SL)$} [get_name $master] -> vt] && [get_name $master] ne "BUFx12f_ASAP7_75t_$vt"} {
      replace_cell $cell BUFx12f_ASAP7_75t_$vt
      incr strengthened
    }
  }
}
puts "top_eco: $strengthened buffers on paths that still miss setup made stronger"
report_worst_slack -max -digits 1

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
