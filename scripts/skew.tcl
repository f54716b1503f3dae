set flat_target skew
set flat_corners {ss ff}
source [file join [file dirname [info script]] flat_design.tcl]
set reports $::env(ANALYSIS_REPORTS)
set partition_limit $::env(SKEW_PARTITION_LIMIT)
set hierarchy_limit $::env(SKEW_HIERARCHY_LIMIT)
set macro_offset $::env(SKEW_MACRO_OFFSET)
set macro_tolerance $::env(SKEW_MACRO_TOLERANCE)

# Skew is measured on the built trees whatever the layout stage, and without
# the ocv derate, which would stretch every latency by 5%. With no derate the
# late arrival at a pin is the slow corner's and the early one the fast
# corner's.
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set partition_names {}
foreach partition $partitions {
  lappend partition_names [get_full_name $partition]
}

# clock arrival at every register clock pin at both corners, flops by group,
# macros apart
set groups {}
set lanes {}
set macros {}
set flop_count 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    set name [get_full_name $instance]
    set arrival [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    if {[get_property $instance is_memory]} {
      dict set macros $name $arrival
      continue
    }
    incr flop_count
    set flop [list $name {*}$arrival]
    set level [lindex [split $name /] 0]
    if {$level in $partition_names} {
      dict lappend groups "$level $clock_name" $flop
      dict lappend groups "partitions $clock_name" $flop
    } else {
      dict lappend groups "top $clock_name" $flop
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

# spread of each group at each corner
set report [open $reports/skew.rpt w]
puts $report [format "%-24s %7s %8s %9s %9s %9s %8s  %s" group flops "skew ss" earliest latest "mean ss" "skew ff" "earliest and latest flop at ss"]
set worst_partition {0 none 0}
set worst_hierarchy {0 none 0}
set means {}
dict for {group members} $groups {
  set slow [lsort -real -index 1 $members]
  set fast [lsort -real -index 2 $members]
  set early [lindex $slow 0]
  set late [lindex $slow end]
  set skew [expr {[lindex $late 1] - [lindex $early 1]}]
  set fast_skew [expr {[lindex $fast end 2] - [lindex $fast 0 2]}]
  set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  dict set means $group $mean
  puts $report [format "%-24s %7d %8.1f %9.1f %9.1f %9.1f %8.1f  %s  %s" $group [llength $members] $skew \
    [lindex $early 1] [lindex $late 1] $mean $fast_skew [lindex $early 0] [lindex $late 0]]
  if {[string match "top *" $group] || [string match "partitions *" $group]} continue
  if {[string match "hierarchy *" $group]} {
    if {$skew > [lindex $worst_hierarchy 0]} {
      set worst_hierarchy [list $skew $group $fast_skew]
    }
  } elseif {$skew > [lindex $worst_partition 0]} {
    set worst_partition [list $skew $group $fast_skew]
  }
}

# Macro clock offsets, positive where the macro is clocked ahead of the mean
# of its lane's flops; the slow corner's must lie within the tolerance of the
# planned offset.
puts $report ""
puts $report [format "%-48s %8s %10s %7s %7s" macro arrival "lane mean" "lead ss" "lead ff"]
set leads {}
set fast_leads {}
set outside 0
dict for {macro arrival} $macros {
  if {![regexp {^(.*u_lane\.)} $macro -> lane] || ![dict exists $lanes $lane]} {
    puts $report "$macro: no flops of its lane found"
    continue
  }
  set lead {}
  foreach corner {0 1} {
    set arrivals [lmap pair [dict get $lanes $lane] {lindex $pair $corner}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend lead [expr {$mean - [lindex $arrival $corner]}]
    if {$corner == 0} {
      set slow_mean $mean
    }
  }
  lappend leads [lindex $lead 0]
  lappend fast_leads [lindex $lead 1]
  set mark ""
  if {abs([lindex $lead 0] - $macro_offset) > $macro_tolerance} {
    incr outside
    set mark "  outside $macro_offset +- $macro_tolerance"
  }
  puts $report [format "%-48s %8.1f %10.1f %7.1f %7.1f%s" $macro [lindex $arrival 0] $slow_mean {*}$lead $mark]
}
close $report

# summary
set leads [lsort -real $leads]
set fast_leads [lsort -real $fast_leads]
if {[llength $leads] > 0} {
  set lead_text [format "%d macros ahead of their lanes by %.1f to %.1f ps at ss against %s +- %s (%.1f to %.1f at ff)" \
    [llength $leads] [lindex $leads 0] [lindex $leads end] $macro_offset $macro_tolerance \
    [lindex $fast_leads 0] [lindex $fast_leads end]]
} else {
  set lead_text "no macro offsets"
}
set mean_text "no top registers"
if {[dict exists $means "top core_clk"] && [dict exists $means "partitions core_clk"]} {
  set mean_text [format "mean core_clk arrival %.1f ps at the top's registers and %.1f ps at the partitions' flops" \
    [dict get $means "top core_clk"] [dict get $means "partitions core_clk"]]
}
set line [format "skew: partition %.1f ps (%s) at ss and %.1f at ff against %s, hierarchy %.1f ps (%s) at ss and %.1f at ff against %s, %s, %s" \
  [lindex $worst_partition 0] [lindex $worst_partition 1] [lindex $worst_partition 2] $partition_limit \
  [lindex $worst_hierarchy 0] [lindex $worst_hierarchy 1] [lindex $worst_hierarchy 2] $hierarchy_limit $lead_text $mean_text]
if {[lindex $worst_partition 0] <= $partition_limit && [lindex $worst_hierarchy 0] <= $hierarchy_limit
    && [llength $leads] == [dict size $macros] && $outside == 0} {
  puts "$line: PASS"
} else {
  puts "$line: FAIL"
  exit 1
}
