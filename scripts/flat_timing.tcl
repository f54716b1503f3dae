set flat_target flat-timing
set flat_corners {ss ff}
source [file join [file dirname [info script]] flat_design.tcl]
set reports $::env(ANALYSIS_REPORTS)

# worst slack of each check at each corner
proc worst_slack {delay scene args} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set boundary [get_pins -of_objects $partitions]
set figures {}
foreach {check delay} {setup max hold min} {
  foreach scene {ss ff} {
    dict set figures $check $scene [worst_slack $delay $scene]
  }
  set scene [expr {$check eq "setup" ? "ss" : "ff"}]
  dict set figures $check crossing [worst_slack $delay $scene -through $boundary]
}

# reports: the worst paths and those across partition pins
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/setup_ss.rpt
report_checks -path_delay max -scenes ss -fields {slew capacitance fanout} >> $reports/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/hold_ff.rpt
report_checks -path_delay min -scenes ff -fields {slew capacitance fanout} >> $reports/hold_ff.rpt
report_checks -path_delay max -scenes ff -group_path_count 20 -format end > $reports/setup_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 20 -format end > $reports/hold_ss.rpt
report_checks -path_delay max -scenes ss -through $boundary -group_path_count 10 -format end > $reports/crossing.rpt
report_checks -path_delay min -scenes ff -through $boundary -group_path_count 10 -format end >> $reports/crossing.rpt
report_checks -path_delay max -scenes ss -through $boundary >> $reports/crossing.rpt
report_checks -path_delay min -scenes ff -through $boundary >> $reports/crossing.rpt

# summary
set passed 1
dict for {check values} $figures {
  dict for {scene slack} $values {
    if {$slack eq "" || $slack < 0} {
      set passed 0
    }
  }
}
proc shown {slack} {
  return [expr {$slack eq "" ? "none" : [format "%.1f" $slack]}]
}
set line [format "flat-timing: %s mode, setup %s ps at ss and %s at ff, hold %s ps at ff and %s at ss, across partition pins setup %s and hold %s ps, %s clocks" $::env(ANALYSIS_MODE) \
  [shown [dict get $figures setup ss]] [shown [dict get $figures setup ff]] \
  [shown [dict get $figures hold ff]] [shown [dict get $figures hold ss]] \
  [shown [dict get $figures setup crossing]] [shown [dict get $figures hold crossing]] $::env(ANALYSIS_CLOCKS)]
if {$passed} {
  puts "$line: PASS"
} else {
  puts "$line: FAIL"
  exit 1
}
