set inputs $::env(ANALYSIS_INPUTS)

# libraries, ss from the slow views and ff from the fast ones
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
define_corners {*}$flat_corners
foreach corner $flat_corners {
  set libraries [expr {$corner eq "ff" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
}

# the top over eight copies of the partition's netlist
read_verilog $inputs/pre_part.v
read_verilog $inputs/pre_top.v
if {![link_design -hier pre_top -no_black_boxes]} {
  puts "$flat_target: FAIL, the netlists do not link"
  exit 1
}
source $::env(TIMING_MODEL_HOOK)

# parasitics of each level, the partition's once for every instance
read_spef $inputs/pre_top.spef
set partitions [get_cells -filter "is_hierarchical && ref_name =~ pre_part*"]
if {[llength $partitions] != 8} {
  puts "$flat_target: FAIL, [llength $partitions] partitions in the top"
  exit 1
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $inputs/pre_part.spef
}

# The port budgets count from the registers' mean clock arrival, which the
# constraints take from the built trees only where the flag below is set
# before they are read.
if {$::env(ANALYSIS_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}

# The top's sign-off reads each partition as a macro, so its port budgets
# count from the mean arrival at the top's own registers. Flat, the
# partitions' flops would join that mean and move the reference by the
# offset between the two, so the constraints are read with a reference
# taken from the top's own registers only.
proc top_mean_arrival {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  set inside {}
  foreach partition [get_cells -filter "is_hierarchical && ref_name =~ pre_part*"] {
    lappend inside "[get_full_name $partition]/*"
  }
  set head "($clock ^) r "
  set arrivals {}
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set own 1
    foreach pattern $inside {
      if {[string match $pattern $name]} {
        set own 0
        break
      }
    }
    if {!$own} continue
    dict set pins $name $pin
    foreach corner $::flat_corners {
      with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "top_mean_arrival: no arrival of $clock at $name, corner $corner"
      }
      dict set arrivals $name $corner [expr {($early + $late) / 2}]
    }
  }
  if {[dict size $arrivals] == 0} {
    error "top_mean_arrival: $clock reaches none of the top's own registers"
  }
  foreach corner $::flat_corners {
    set sum 0.0
    dict for {name times} $arrivals {
      set sum [expr {$sum + [dict get $times $corner]}]
    }
    set mean($corner) [expr {$sum / [dict size $arrivals]}]
    puts [format "flat reference: %s mean arrival %.1f ps at %s over %d top registers" $clock $mean($corner) $corner [dict size $arrivals]]
  }
  set best ""
  set best_gap 1e30
  foreach name [lsort [dict keys $arrivals]] {
    set gap 0.0
    foreach corner $::flat_corners {
      set gap [expr {max($gap, abs([dict get $arrivals $name $corner] - $mean($corner)))}]
    }
    if {$gap < $best_gap} {
      set best $name
      set best_gap $gap
    }
  }
  puts [format "flat reference: %s at %s, %.1f ps from the mean" $clock $best $best_gap]
  return [list -clock $clock -reference_pin [dict get $pins $best]]
}
set handle [open $::env(ANALYSIS_SDC)]
set constraints [read $handle]
close $handle
set sdc_copy [file join $::env(ANALYSIS_REPORTS) [file tail $::env(ANALYSIS_SDC)]]
set handle [open $sdc_copy w]
puts -nonewline $handle [string map {{[at_mean_arrival } {[top_mean_arrival }} $constraints]
close $handle
read_sdc $sdc_copy
if {$::env(ANALYSIS_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# A driver without parasitics counts only where its net has a load and the
# driver has inputs, because unused outputs such as the carry of an adder
# never appear in a SPEF and tie cells drive constants.
report_parasitic_annotation -report_unannotated > $::env(ANALYSIS_REPORTS)/unannotated.txt
set missing {}
set handle [open $::env(ANALYSIS_REPORTS)/unannotated.txt]
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set objects [get_pins -quiet $name]
  if {$objects eq ""} {
    set objects [get_ports -quiet $name]
  }
  if {$objects eq ""} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $objects]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  set driver [get_cells -quiet -of_objects $objects]
  if {$driver ne "" && [llength [get_pins -quiet -of_objects $driver -filter "direction == input"]] == 0} continue
  lappend missing $name
}
close $handle
if {[llength $missing] > 0} {
  set handle [open $::env(ANALYSIS_REPORTS)/missing_parasitics.txt w]
  puts $handle [join $missing "\n"]
  close $handle
  puts "$flat_target: FAIL, [llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
  exit 1
}
