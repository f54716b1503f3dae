# clock tree of the partition, built level by level before the tree step
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y0 [[$block getCoreArea] yMin]

# root gate at the clock pin, its enable register and the reset register beside it
set clock_pin [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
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

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# a pin as a located item {x y iterm}
proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

proc half_perimeter {items} {
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

# Splits items into count groups of near-equal size, each cut made across the
# longer side of its set.
proc split_into {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * $first / double($count)))}]
  concat [split_into [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_into [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Groups of at most limit items and at least half as many, each within a half
# perimeter of span where that minimum allows. Smaller groups would drive
# less load than the rest of their level and arrive early whatever their size.
proc split_groups {items limit span} {
  set count [expr {([llength $items] + $limit - 1) / $limit}]
  if {$count <= 1} {
    if {[llength $items] < $limit || [half_perimeter $items] <= $span} {
      return [list $items]
    }
    set count 2
  }
  set groups {}
  foreach group [split_into $items $count] {
    lappend groups {*}[split_groups $group $limit $span]
  }
  return $groups
}

proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc add_buffer {master name input x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  place_centred $inst $x $y
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect [new_clock_net ${name}_clk]
  return $inst
}

# a copy of a clock gate on the same enable and test enable
proc add_gate_copy {gate master name input x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  place_centred $inst $x $y
  [$inst findITerm CLK] connect $input
  foreach pin {ENA SE} {
    [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$inst findITerm GCLK] connect [new_clock_net ${name}_clk]
  return $inst
}

proc move_pins {items net} {
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
}

proc set_master {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}

# copies are named after their gate with a running number
set copies {}
proc copy_name {gate} {
  global copies
  dict incr copies [$gate getName]
  return "[$gate getName]_[dict get $copies [$gate getName]]"
}

set leaf_span [expr {round($::env(TREE_LEAF_SPAN) * $dbu)}]
set branch_span [expr {round($::env(TREE_BRANCH_SPAN) * $dbu)}]
set gate_sizes $::env(TREE_GATE_SIZES)

# record macros leave the lane nets for a branch of their own
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  if {![is_gate $gate]} {
    utl::error FLW 911 "part_clock: macro [$inst getName] is not clocked by a gate"
  }
  dict set macro_gates [$inst getName] $gate
  $pin disconnect
}

# Gates on the root net that clock other gates are branch gates (the lane
# gates); the rest are leaf gates, which clock registers alone.
set root_net [clock_output $root_gate]
set branch_gates {}
foreach iterm [sink_pins $root_net] {
  set inst [$iterm getInst]
  if {![is_gate $inst]} continue
  foreach load [sink_pins [clock_output $inst]] {
    if {[is_gate [$load getInst]]} {
      lappend branch_gates $inst
      break
    }
  }
}
if {[llength $branch_gates] == 0} {
  utl::error FLW 912 "part_clock: no gate below the root gate clocks another gate"
}
set parents [concat [list $root_gate] $branch_gates]

# Leaf level. Every register is clocked by a leaf gate: one that synthesis
# inferred, a lane's deferred-bit gate, or, for registers that hang straight
# on the root or a branch gate, a copy of that gate. Each leaf gate is copied
# into groups of the same size range, whatever its register count, so that
# every leaf net carries about the same load.
set leaf_gates 0
set leaf_copies 0
foreach parent $parents {
  set parent_net [clock_output $parent]
  set registers {}
  foreach iterm [sink_pins $parent_net] {
    set inst [$iterm getInst]
    if {$inst in $branch_gates} continue
    if {![is_gate $inst]} {
      lappend registers [pin_point $iterm]
      continue
    }
    set loads {}
    foreach load [sink_pins [clock_output $inst]] {
      if {[is_gate [$load getInst]]} {
        utl::error FLW 913 "part_clock: gate [$inst getName] below a branch gate clocks another gate"
      }
      lappend loads [pin_point $load]
    }
    set groups [split_groups $loads $::env(TREE_LEAF_FANOUT) $leaf_span]
    set_master $inst $::env(TREE_LEAF_GATE)
    place_centred $inst {*}[centre [lindex $groups 0]]
    incr leaf_gates
    foreach group [lrange $groups 1 end] {
      set copy [add_gate_copy $inst $::env(TREE_LEAF_GATE) [copy_name $inst] $parent_net {*}[centre $group]]
      move_pins $group [clock_output $copy]
      incr leaf_copies
    }
  }
  foreach group [split_groups $registers $::env(TREE_LEAF_FANOUT) $leaf_span] {
    if {[llength $group] == 0} continue
    set copy [add_gate_copy $parent $::env(TREE_LEAF_GATE) [copy_name $parent] $parent_net {*}[centre $group]]
    move_pins $group [clock_output $copy]
    incr leaf_copies
  }
}

# Branch level. The leaf gates below each parent are grouped by place, and
# each group is clocked by a copy of the parent. The root gate stays at the
# pin, so its leaf gates are all moved to copies.
set branch_copies 0
foreach parent $parents {
  set parent_net [clock_output $parent]
  set drivers {}
  foreach iterm [sink_pins $parent_net] {
    if {[$iterm getInst] in $branch_gates} continue
    lappend drivers [pin_point $iterm]
  }
  set groups [split_groups $drivers $::env(TREE_BRANCH_FANOUT) $branch_span]
  if {$parent ne $root_gate} {
    set_master $parent $::env(TREE_BRANCH_GATE)
    place_centred $parent {*}[centre [lindex $groups 0]]
    set groups [lrange $groups 1 end]
  }
  foreach group $groups {
    set copy [add_gate_copy $parent $::env(TREE_BRANCH_GATE) [copy_name $parent] $root_net {*}[centre $group]]
    move_pins $group [clock_output $copy]
    incr branch_copies
  }
}

# Each macro is clocked from the branch level by a copy of its lane gate at
# its clock pin, one leaf gate ahead of its lane's registers.
set macro_copies {}
dict for {name gate} $macro_gates {
  set pin [[$block findInst $name] findITerm clk]
  set copy [add_gate_copy $gate [lindex $::env(TREE_MACRO_GATES) 0] [copy_name $gate] $root_net {*}[lrange [pin_point $pin] 0 1]]
  $pin connect [clock_output $copy]
  dict set macro_copies $name $copy
}

# Trunk: a feeder at the root gate, then buffers at the centres of groups
# split four ways, as many levels as the branch gates need, so that every sink
# of the root net lies the same number of buffers down.
proc build_trunk {items input depth name} {
  set buffer [add_buffer $::env(TREE_TRUNK_BUFFER) $name $input {*}[centre $items]]
  set output [clock_output $buffer]
  if {$depth == 0} {
    move_pins $items $output
    return 1
  }
  set count 1
  set part 0
  foreach group [split_into $items 4] {
    if {[llength $group] == 0} continue
    incr count [build_trunk $group $output [expr {$depth - 1}] ${name}_$part]
    incr part
  }
  return $count
}
set trunk_sinks [lmap iterm [sink_pins $root_net] {pin_point $iterm}]
set regions [expr {([llength $trunk_sinks] + $::env(TREE_REGION_FANOUT) - 1) / $::env(TREE_REGION_FANOUT)}]
set depth 0
while {4 ** $depth < $regions} {
  incr depth
}
lassign [$root_gate getLocation] root_x root_y
set feeder [add_buffer $::env(TREE_TRUNK_BUFFER) clock_feeder $root_net [expr {$root_x + 2 * $dbu}] [expr {$root_y + $row_height}]]
set trunk_buffers [build_trunk $trunk_sinks [clock_output $feeder] $depth clock_trunk]

puts "part_clock: [llength $branch_gates] branch gates and $branch_copies copies, $leaf_gates leaf gates and\
  $leaf_copies copies, [dict size $macro_gates] macro branches, [expr {$trunk_buffers + 1}] trunk buffers in\
  [expr {$depth + 2}] levels over [llength $trunk_sinks] branch sinks"

# The tree is balanced on nominal delays, as skew is judged; the constraints,
# derates included, are read again after the tree step (post_cts.tcl).
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$count > 0 ? $sum / $count : 0.0}
}

proc load_pins {inst} {
  lmap iterm [sink_pins [clock_output $inst]] {sta_pin $iterm}
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

# Every gate size of a level has the same clock pin load, so a gate's size
# sets its own delay alone. Each gate's mean load arrival is read at every
# size. Where one target suits every gate, the level takes the earliest such
# target, the latest of the fastest choices; otherwise it takes the target
# halfway between that and the earliest of the slowest choices, which leaves
# the least spread. Each gate then takes the size nearest the target at both
# corners within the slew limit. With no derate the late arrival is the slow
# corner's and the early one the fast corner's; the fast corner's error
# counts twice, as its delays are about half.
proc mean_arrivals {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
  }
  list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]
}

proc spread_of {values} {
  set values [lsort -real $values]
  expr {[lindex $values end] - [lindex $values 0]}
}

proc balance_level {gates sizes} {
  set before [lmap gate $gates {mean_arrivals [load_pins $gate]}]
  set choices {}
  foreach gate $gates {
    set pins [load_pins $gate]
    set original [[$gate getMaster] getName]
    set options {}
    foreach size $sizes {
      set_master $gate $size
      if {[worst_slew $pins] > $::env(TREE_MAX_SLEW)} continue
      lappend options [list $size {*}[mean_arrivals $pins]]
    }
    if {[llength $options] == 0} {
      set_master $gate [lindex $sizes end]
      lappend options [list [lindex $sizes end] {*}[mean_arrivals $pins]]
    }
    set_master $gate $original
    lappend choices $options
  }
  set targets {}
  foreach corner {1 2} {
    set fastest [tcl::mathfunc::max {*}[lmap options $choices {tcl::mathfunc::min {*}[lmap option $options {lindex $option $corner}]}]]
    set slowest [tcl::mathfunc::min {*}[lmap options $choices {tcl::mathfunc::max {*}[lmap option $options {lindex $option $corner}]}]]
    lappend targets [expr {min($fastest, ($fastest + $slowest) / 2.0)}]
  }
  lassign $targets slow_target fast_target
  foreach gate $gates options $choices {
    set best ""
    set best_error 1e9
    foreach option $options {
      lassign $option size slow fast
      set error [expr {abs($slow - $slow_target) + 2.0 * abs($fast - $fast_target)}]
      if {$error < $best_error} {
        set best $size
        set best_error $error
      }
    }
    set_master $gate $best
  }
  set after [lmap gate $gates {mean_arrivals [load_pins $gate]}]
  puts [format "part_clock: %d gates around %.1f ps, spread %.1f ps before sizing and %.1f ps after (%.1f ps at the fast corner)" \
    [llength $gates] $slow_target [spread_of [lmap pair $before {lindex $pair 0}]] \
    [spread_of [lmap pair $after {lindex $pair 0}]] [spread_of [lmap pair $after {lindex $pair 1}]]]
}

set branch_level {}
foreach item $trunk_sinks {
  set inst [[lindex $item 2] getInst]
  if {$inst ni [dict values $macro_copies]} {
    lappend branch_level $inst
  }
}
set leaf_level {}
foreach gate $branch_level {
  foreach iterm [sink_pins [clock_output $gate]] {
    lappend leaf_level [$iterm getInst]
  }
}
balance_level $branch_level $::env(TREE_BRANCH_SIZES)
balance_level $leaf_level $gate_sizes

# Each macro gate takes the size that brings its macro nearest the planned
# offset ahead of the mean arrival at its lane's registers. The macro's clock
# pin has no slew limit of its own beyond its Liberty view's.
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_memory]} {
    lappend register_pins $pin
  }
}
dict for {name copy} $macro_copies {
  regexp {^(.*u_lane)\.} [get_full_name [get_cells $name]] -> lane
  set lane_pins {}
  foreach pin $register_pins {
    if {[string first $lane [get_full_name $pin]] == 0} {
      lappend lane_pins $pin
    }
  }
  set lane_mean [mean_arrival $lane_pins]
  set macro_pin [get_pins $name/clk]
  set best ""
  set best_error 1e9
  foreach size $::env(TREE_MACRO_GATES) {
    set_master $copy $size
    set error [expr {abs($lane_mean - [get_property $macro_pin arrival_max_rise] - $::env(TREE_MACRO_OFFSET))}]
    if {$error < $best_error} {
      set best $size
      set best_error $error
    }
  }
  set_master $copy $best
  puts [format "part_clock: %s on %s, %.1f ps ahead of its lane" $name $best \
    [expr {$lane_mean - [get_property $macro_pin arrival_max_rise]}]]
}

# The two registers on the free clock get a chain of buffers at the pin, as
# long as they stay TREE_FREE_LEAD ahead of the gated registers' mean arrival.
# Both load from input ports, whose hold a late clock would cost, and the
# estimate from placement reads the gated tree about 25 ps slower at SS than
# the extracted layout does, while the chain's short wires read alike.
set free_items {}
foreach iterm [sink_pins [[$block findBTerm core_clk] getNet]] {
  if {[$iterm getInst] ne $root_gate} {
    lappend free_items [pin_point $iterm]
  }
}
set free_pins [lmap item $free_items {sta_pin [lindex $item 2]}]
set target [expr {[mean_arrival $register_pins] - $::env(TREE_FREE_LEAD)}]
lassign [centre $free_items] free_x free_y
set free_pitch [[[ord::get_db] findMaster $::env(TREE_FREE_BUFFER)] getWidth]
set chain 0
while {$chain < 40} {
  set buffer [add_buffer $::env(TREE_FREE_BUFFER) clock_free_$chain [[lindex $free_items 0 2] getNet] \
    [expr {$free_x + $chain * $free_pitch}] [expr {$free_y + $row_height}]]
  move_pins $free_items [clock_output $buffer]
  if {[mean_arrival $free_pins] > $target} {
    set input [[$buffer findITerm A] getNet]
    set output [clock_output $buffer]
    move_pins $free_items $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    break
  }
  incr chain
}
puts [format "part_clock: %d buffers on the free clock, its registers at %.1f ps against a mean of %.1f ps" \
  $chain [mean_arrival $free_pins] [mean_arrival $register_pins]]

# The tree is complete: its nets and cells are held, so that neither the tree
# step nor the repairs after it change a level.
set tree_nets [list [[$block findBTerm core_clk] getNet]]
set tree_cells {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] || [string match clock_* [$inst getName]]} {
    lappend tree_cells [$inst getName]
    lappend tree_nets [clock_output $inst]
  }
}
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]
detailed_placement
