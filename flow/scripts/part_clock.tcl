# clock structure of the partition, before the tree is built
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# root gate at the clock pin, its enable register and the reset register beside it
set clock_pin [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y0 [[$block getCoreArea] yMin]
set root_gate [$block findInst u_root_gate.u_icg]
if {$root_gate eq "NULL"} {
  utl::error FLW 910 "part_clock: no root clock gate u_root_gate.u_icg"
}
$root_gate setLocation $pin_x [expr {$core_y0 + $row_height}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {root_enable*} $name]} {
    $inst setLocation [expr {$pin_x - 2 * $dbu}] [expr {$core_y0 + $row_height}]
  } elseif {[string match {rst_n$*} $name]} {
    $inst setLocation [expr {$pin_x + 2 * $dbu}] [expr {$core_y0 + $row_height}]
  }
}

# Each lane gate moves to the centre of the registers and gates that it
# clocks, so that the lane's subtree starts inside the lane.
foreach inst [$block getInsts] {
  if {![string match {lanes*u_lane_gate.u_icg} [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set count 0
  set sum_x 0
  set sum_y 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set other [$load getInst]
    if {[[$other getMaster] isBlock]} continue
    set location [$other getLocation]
    incr count
    incr sum_x [lindex $location 0]
    incr sum_y [lindex $location 1]
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}

# The record macros leave the tree while it is built and join their lane's
# register tree after it (part_post_cts.tcl), so that they are clocked ahead
# of the lane's registers rather than balanced with them.
set ::macro_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set ::macro_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "part_clock: [dict size $::macro_clock_nets] macro clock pins held off the tree"

detailed_placement
