set target $::env(UTILIZATION_START_TARGET)
set tolerance $::env(UTILIZATION_START_TOLERANCE)

# figures of each measured netlist and layout
set figures {}
set handle [open $::env(UTILIZATION_FIGURES)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] < 4} continue
  set level [lindex $line 0]
  set stage [lindex $line 1]
  dict set figures $level $stage [lrange $line 2 end]
}
close $handle

# utilization of each stage; the start uses the placed floorplan's free core
proc utilization {level stage} {
  global figures
  if {![dict exists $figures $level $stage]} {
    return ""
  }
  set cells [dict get $figures $level $stage cells]
  set layout [expr {$stage eq "start" ? "placed" : $stage}]
  if {![dict exists $figures $level $layout core]} {
    return ""
  }
  set free [expr {[dict get $figures $level $layout core] - [dict get $figures $level $layout blocked]}]
  return [expr {100.0 * $cells / $free}]
}

set parts {}
foreach {level stages} {pre_part {start placed routed} pre_top {start placed routed}} {
  set words {}
  foreach stage $stages {
    set value [utilization $level $stage]
    dict set results $level $stage $value
    lappend words [expr {$value eq "" ? "none $stage" : [format "%.1f%% %s" $value $stage]}]
  }
  lappend parts "$level [join $words {, }]"
}

# summary
set start [dict get $results pre_part start]
set passed [expr {$start ne "" && abs($start - $target) <= $tolerance}]
foreach level {pre_part pre_top} {
  foreach stage {placed routed} {
    if {[dict get $results $level $stage] eq ""} {
      set passed 0
    }
  }
}
set line "utilization: [join $parts {; }], the partition's start against $target% within $tolerance points"
if {$passed} {
  puts "$line: PASS"
} else {
  puts "$line: FAIL"
  exit 1
}
