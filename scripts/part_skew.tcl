set reports $::env(ANALYSIS_REPORTS)
set corners {ss ff}

# routed partition at both corners
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  set libraries [expr {$corner eq "ff" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(PART_SKEW_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(PART_SKEW_SPEF)
}

# Arrivals without derate and in mission mode, as the hierarchy's skew check
# reads them. The late arrival is the slow corner's, the early one the fast
# corner's.
create_clock -name core_clk -period 714 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# stages from the clock pin to a register, as a list of {cell master}
set chains {}
proc chain_of {iterm} {
  global chains
  set net [$iterm getNet]
  set name [$net getName]
  if {[dict exists $chains $name]} {
    return [dict get $chains $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set chain {}
  } else {
    set inst [$driver getInst]
    set chain [concat [chain_of [clock_input $inst]] [list [list [$inst getName] [[$inst getMaster] getName]]]]
  }
  dict set chains $name $chain
  return $chain
}

# leaf gates by origin: a copy keeps its gate's name with a number added
proc origin {name} {
  foreach {pattern kind} {
    {*u_defer_gate*} {deferred-bit gate}
    {*u_lane_gate*} {lane gate}
    {u_root_gate*} {root gate}
    {clockgate*} {inferred gate}
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return other
}

set block [ord::get_db_block]
set flops {}
set macros {}
set lanes {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set iterm [[$block findInst $name] findITerm [lindex [split [get_full_name $pin] /] end]]
  set chain [chain_of $iterm]
  set leaf [lindex $chain end]
  set gates [llength [lsearch -all -glob [lmap stage $chain {lindex $stage 1}] ICG*]]
  set arrival [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  set record [list $name {*}$arrival [llength $chain] $gates [origin [lindex $leaf 0]] [lindex $leaf 0]]
  if {[get_property $cell is_memory]} {
    dict set macros $name $record
    continue
  }
  lappend flops $record
  if {[regexp {^(.*u_lane\.)} $name -> lane]} {
    dict lappend lanes $lane $arrival
  }
}

proc spread {records} {
  set slow [lsort -real -index 1 $records]
  set fast [lsort -real -index 2 $records]
  set mean [expr {[tcl::mathop::+ {*}[lmap record $records {lindex $record 1}]] / [llength $records]}]
  list [llength $records] [lindex $slow 0 1] [lindex $slow end 1] $mean \
    [expr {[lindex $slow end 1] - [lindex $slow 0 1]}] [expr {[lindex $fast end 2] - [lindex $fast 0 2]}] \
    [lindex $slow 0 0] [lindex $slow end 0]
}

# spread by leaf gate kind and by stage and gate count
set report [open $reports/part_skew.rpt w]
set row "%-34s %6s %9s %9s %9s %8s %8s"
puts $report [format $row group flops earliest latest "mean ss" "skew ss" "skew ff"]
set groups [dict create all $flops]
foreach flop $flops {
  lassign $flop name slow fast stages gates kind
  dict lappend groups "$kind" $flop
  dict lappend groups "$kind, $stages stages, $gates gates" $flop
}
set row "%-34s %6d %9.1f %9.1f %9.1f %8.1f %8.1f"
foreach group [lsort [dict keys $groups]] {
  puts $report [format $row $group {*}[lrange [spread [dict get $groups $group]] 0 5]]
}

# the latest and earliest flops with their paths
puts $report ""
set sorted [lsort -real -index 1 $flops]
foreach {title records} [list earliest [lrange $sorted 0 9] latest [lreverse [lrange $sorted end-9 end]]] {
  puts $report "$title at ss:"
  foreach record $records {
    lassign $record name slow fast stages gates kind leaf
    puts $report [format "  %7.1f %7.1f  %s  %d stages, %d gates, leaf %s" $slow $fast $name $stages $gates $leaf]
  }
}

# leaf gates by load count, with the spread of their mean arrivals
puts $report ""
puts $report [format "%-34s %6s %9s %9s %9s" "leaf gate loads" gates "mean min" "mean max" "worst"]
set leaves {}
foreach flop $flops {
  dict lappend leaves [lindex $flop 6] $flop
}
set by_size {}
dict for {leaf records} $leaves {
  set count [llength $records]
  set bucket [expr {$count <= 8 ? $count : $count <= 16 ? "9-16" : $count <= 32 ? "17-32" : "33+"}]
  set kind [lindex $records 0 5]
  dict lappend by_size "$kind $bucket" [lrange [spread $records] 0 3]
}
foreach key [lsort [dict keys $by_size]] {
  set means [lmap item [dict get $by_size $key] {lindex $item 3}]
  set worst [tcl::mathfunc::max {*}[lmap item [dict get $by_size $key] {lindex $item 2}]]
  puts $report [format "%-34s %6d %9.1f %9.1f %9.1f" $key [llength $means] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $worst]
}

# arrival at the clock input of each stage, counted from the clock pin
puts $report ""
puts $report [format "%-34s %6s %9s %9s %8s %8s" "stage input" cells earliest latest "skew ss" "skew ff"]
set stage_pins {}
foreach chain [dict values $chains] {
  if {[lsearch -glob [lmap stage $chain {lindex $stage 1}] ICG*] < 0} continue
  set depth 0
  foreach stage $chain {
    incr depth
    set inst [$block findInst [lindex $stage 0]]
    dict set stage_pins $depth [lindex $stage 0] [clock_input $inst]
  }
}
foreach depth [lsort -integer [dict keys $stage_pins]] {
  set records {}
  set masters {}
  dict for {name iterm} [dict get $stage_pins $depth] {
    set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
    lappend records [list $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    dict incr masters [[[$block findInst $name] getMaster] getName]
  }
  lassign [spread $records] count earliest latest mean slow_skew fast_skew
  puts $report [format "%-34s %6d %9.1f %9.1f %8.1f %8.1f" "stage $depth" $count $earliest $latest $slow_skew $fast_skew]
  puts $report "    [lsort -stride 2 -index 1 -integer -decreasing $masters]"
}

# macro leads on their lane's mean
puts $report ""
puts $report [format "%-44s %8s %8s %8s  %s" macro "ss" "lead ss" "lead ff" "path"]
set leads {}
dict for {macro record} $macros {
  regexp {^(.*u_lane\.)} $macro -> lane
  set lead {}
  foreach corner {0 1} {
    set arrivals [lmap pair [dict get $lanes $lane] {lindex $pair $corner}]
    lappend lead [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]} - [lindex $record [expr {$corner + 1}]]]
  }
  lappend leads {*}[lrange $lead 0 0]
  puts $report [format "%-44s %8.1f %8.1f %8.1f  %d stages, %d gates" $macro [lindex $record 1] {*}$lead \
    [lindex $record 3] [lindex $record 4]]
}
close $report

lassign [spread $flops] count earliest latest mean slow_skew fast_skew
set leads [lsort -real $leads]
puts [format "part-skew: %d flops, %.1f to %.1f ps at ss, skew %.1f ps at ss and %.1f at ff, macros %.1f to %.1f ps ahead of their lanes at ss" \
  $count $earliest $latest $slow_skew $fast_skew [lindex $leads 0] [lindex $leads end]]
