set flat_target skew
set flat_corners {ss}
source [file join [file dirname [info script]] flat_design.tcl]
set reports $::env(ANALYSIS_REPORTS)
set partition_limit $::env(SKEW_PARTITION_LIMIT)
set hierarchy_limit $::env(SKEW_HIERARCHY_LIMIT)

# Skew is measured on the built trees whatever the layout stage, and without
# the ocv derate, which would stretch every latency by 5%.
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set partition_names {}
foreach partition $partitions {
  lappend partition_names [get_full_name $partition]
}

# clock arrival at every register clock pin, flops by group, macros apart
set groups {}
set lanes {}
set macros {}
set flop_count 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    set name [get_full_name $instance]
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property $instance is_memory]} {
      dict set macros $name $arrival
      continue
    }
    incr flop_count
    set flop [list $name $arrival]
    set level [lindex [split $name /] 0]
    if {$level in $partition_names} {
      dict lappend groups "$level $clock_name" $flop
    }
    dict lappend groups "hierarchy $clock_name" $flop
    if {[regexp {^(.*u_lane\.)} $name -> lane]} {
      dict lappend lanes $lane $arrival
    }
  }
}
if {$flop_count == 0} {
  puts "skew: FAIL, no flop found"
  exit 1
}

# spread of each group
set report [open $reports/skew.rpt w]
puts $report [format "%-24s %7s %8s %9s %9s  %s" group flops skew earliest latest "earliest and latest flop"]
set worst_partition {0 none}
set worst_hierarchy {0 none}
dict for {group members} $groups {
  set members [lsort -real -index 1 $members]
  set early [lindex $members 0]
  set late [lindex $members end]
  set skew [expr {[lindex $late 1] - [lindex $early 1]}]
  puts $report [format "%-24s %7d %8.1f %9.1f %9.1f  %s  %s" $group [llength $members] $skew [lindex $early 1] [lindex $late 1] [lindex $early 0] [lindex $late 0]]
  if {[string match "hierarchy *" $group]} {
    if {$skew > [lindex $worst_hierarchy 0]} {
      set worst_hierarchy [list $skew $group]
    }
  } elseif {$skew > [lindex $worst_partition 0]} {
    set worst_partition [list $skew $group]
  }
}

# macro clock offsets, positive where the macro is clocked ahead of its lane
puts $report ""
puts $report [format "%-48s %8s %10s %6s" macro arrival "lane mean" lead]
set leads {}
dict for {macro arrival} $macros {
  if {![regexp {^(.*u_lane\.)} $macro -> lane] || ![dict exists $lanes $lane]} {
    puts $report "$macro: no flops of its lane found"
    continue
  }
  set arrivals [dict get $lanes $lane]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set lead [expr {$mean - $arrival}]
  lappend leads $lead
  puts $report [format "%-48s %8.1f %10.1f %6.1f" $macro $arrival $mean $lead]
}
close $report

# summary
set leads [lsort -real $leads]
if {[llength $leads] > 0} {
  set lead_text [format "%d macros ahead of their lanes by %.1f to %.1f ps" [llength $leads] [lindex $leads 0] [lindex $leads end]]
} else {
  set lead_text "no macro offsets"
}
set line [format "skew: partition %.1f ps (%s) against %s, hierarchy %.1f ps (%s) against %s, %s" \
  [lindex $worst_partition 0] [lindex $worst_partition 1] $partition_limit \
  [lindex $worst_hierarchy 0] [lindex $worst_hierarchy 1] $hierarchy_limit $lead_text]
if {[lindex $worst_partition 0] <= $partition_limit && [lindex $worst_hierarchy 0] <= $hierarchy_limit && [llength $leads] == [dict size $macros]} {
  puts "$line: PASS"
} else {
  puts "$line: FAIL"
  exit 1
}
