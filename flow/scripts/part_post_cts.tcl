# record macros back on their lane's register tree
set block [ord::get_db_block]

# A macro joins the net one level above the leaf net nearest its clock pin,
# so that it is clocked one stage of the tree ahead of the lane's registers.
proc leaf_parent {net_name pin_x pin_y} {
  set block [ord::get_db_block]
  set best ""
  set best_distance 1e18
  set queue [list [list [$block findNet $net_name] ""]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parent
    set queue [lrange $queue 1 end]
    set is_leaf 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [string match ICG* [$master getName]]} {
        set is_leaf 1
        continue
      }
      if {[$master getType] ne "CORE"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $net]
        }
      }
    }
    if {$is_leaf && $parent ne ""} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $parent
      }
    }
  }
  return $best
}

dict for {name net_name} $::macro_clock_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set tap [leaf_parent $net_name [$box xMin] [$box yMin]]
  if {$tap eq ""} {
    set tap [$block findNet $net_name]
  }
  $pin connect $tap
  puts "part_post_cts: $name clk on [$tap getName]"
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl
