set flat_target idle-power
set flat_corners {ss}
source [file join [file dirname [info script]] flat_design.tcl]
set reports $::env(ANALYSIS_REPORTS)
set limit $::env(IDLE_POWER_LIMIT)

# Switching activity of every net from a SAIF file of a netlist simulation:
# {seconds {net {t0 t1 tc}}}, with net names below the design's own scope.
# The file holds nets rather than cell pins, so each net's activity is put
# on the pin that drives it.
proc read_activity {file root} {
  set handle [open $file]
  set stack {}
  set nets {}
  set duration ""
  set tick ""
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(s|ms|us|ns|ps|fs)\)} $line -> scale unit]} {
      set tick [expr {$scale * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    } elseif {[regexp {^\(DURATION\s+([0-9.eE+]+)\)} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend stack [string map {\\ {}} $name]
    } elseif {$line eq "(NET" || $line eq "(PORT"} {
      lappend stack ""
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\((\S+)\s.*\(T0\s+(\d+)\).*\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> name t0 t1 tc]} {
      set path [join [lsearch -all -inline -not -exact $stack ""] /]
      if {$path eq $root} {
        dict set nets [string map {\\ {}} $name] [list $t0 $t1 $tc]
      } elseif {[string first $root/ $path] == 0} {
        dict set nets [string range $path [string length $root/] end]/[string map {\\ {}} $name] [list $t0 $t1 $tc]
      }
    }
  }
  close $handle
  if {$duration eq "" || $tick eq "" || [dict size $nets] == 0} {
    puts "idle-power: FAIL, no activity below $root in $file"
    exit 1
  }
  return [list [expr {$duration * $tick}] $nets]
}

# activity on every driver pin and input port, by groups of equal values
proc annotate {file root} {
  lassign [read_activity $file $root] seconds nets
  set per_unit [expr {[sta::unit_scale time] / $seconds}]
  set groups {}
  set lost {}
  set drivers {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {![get_property $pin is_hierarchical]} {
      lappend drivers [list pin $pin]
    }
  }
  foreach port [all_inputs] {
    lappend drivers [list port $port]
  }
  foreach driver $drivers {
    lassign $driver kind object
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {![dict exists $nets $name]} {
      lappend lost $name
      continue
    }
    lassign [dict get $nets $name] t0 t1 tc
    set duty [expr {$t0 + $t1 > 0 ? double($t1) / ($t0 + $t1) : 0.5}]
    dict lappend groups [list $kind [expr {$tc * $per_unit}] $duty] $object
  }
  if {[llength $lost] > 0} {
    puts "idle-power: FAIL, [llength $lost] nets have no activity in $file, first [lindex $lost 0]"
    exit 1
  }
  dict for {value objects} $groups {
    lassign $value kind density duty
    if {$kind eq "port"} {
      set_power_activity -input_ports $objects -density $density -duty $duty
    } else {
      set_power_activity -pins $objects -density $density -duty $duty
    }
  }
  return [expr {$seconds * 1e9}]
}

# standard-cell power, the macro group left out
proc cell_power {report} {
  report_power -scene ss -digits 4 > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total] || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro]} {
    puts "idle-power: FAIL, no power groups in $report"
    exit 1
  }
  return [expr {$total - $macro}]
}

set workload_ns [annotate $::env(WORKLOAD_ACTIVITY) $::env(WORKLOAD_SCOPE)]
set workload [cell_power $reports/workload_power.rpt]
report_power -scene ss -highest_power_instances 50 > $reports/workload_instances.rpt

set idle_ns [annotate $::env(IDLE_ACTIVITY) $::env(IDLE_SCOPE)]
set idle [cell_power $reports/idle_power.rpt]
report_power -scene ss -highest_power_instances 50 > $reports/idle_instances.rpt

# summary
set share [expr {100.0 * $idle / $workload}]
set line [format "idle-power: standard cells %.2f mW idle (%.0f ns) against %.2f mW under the workload (%.0f ns), %.1f%% against %s%%" \
  [expr {$idle * 1e3}] $idle_ns [expr {$workload * 1e3}] $workload_ns $share $limit]
if {$share <= $limit} {
  puts "$line: PASS"
} else {
  puts "$line: FAIL"
  exit 1
}
