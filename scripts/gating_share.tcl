set inputs $::env(ANALYSIS_INPUTS)
set limit $::env(GATING_SHARE_LIMIT)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# flat, so that a partition's flops are named below its instance
read_verilog $inputs/pre_part.v
read_verilog $inputs/pre_top.v
if {![link_design pre_top -no_black_boxes]} {
  puts "gating-share: FAIL, the netlists do not link"
  exit 1
}

# Source of a clock pin: the clock gate, port or other cell reached back
# through buffers and inverters. A partition's clock port counts as its
# source once the trace leaves the partition.
proc clock_source {pin level} {
  global sources
  set visited {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return "open"
    }
    set net_name [get_full_name $net]
    if {[dict exists $sources $level $net_name]} {
      set source [dict get $sources $level $net_name]
      break
    }
    lappend visited $net_name
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set source [expr {[llength [get_ports -quiet -of_objects $net]] > 0 ? "port" : "open"}]
      break
    }
    set instance [get_cells -of_objects $driver]
    set name [get_full_name $instance]
    if {$level ne "pre_top" && [string first $level/ $name] != 0} {
      set source "port"
      break
    }
    if {[get_property $instance is_clock_gate]} {
      set source "gate"
      break
    }
    if {![get_property $instance is_buffer] && ![get_property $instance is_inverter]} {
      set source "other [get_property $instance ref_name]"
      break
    }
    set pin [get_pins -of_objects $instance -filter "direction == input"]
  }
  foreach net_name $visited {
    dict set sources $level $net_name $source
  }
  return $source
}

# partition instances from the flat names
set partitions {}
foreach instance [get_cells *] {
  set name [get_full_name $instance]
  set slash [string first / $name]
  if {$slash > 0} {
    dict set partitions [string range $name 0 [expr {$slash - 1}]] 1
  }
}
set partitions [dict keys $partitions]
set first [lindex [lsort -dictionary $partitions] 0]

# every flop of the top and of one partition, macros left out
set sources {}
set counts {}
set report [open $::env(ANALYSIS_REPORTS)/gating.rpt w]
foreach flop [all_registers -edge_triggered -cells] {
  if {[get_property $flop is_memory]} continue
  set name [get_full_name $flop]
  set prefix [lindex [split $name /] 0]
  if {$prefix eq $first} {
    set level $first
    set label pre_part
  } elseif {$prefix in $partitions} {
    continue
  } else {
    set level pre_top
    set label pre_top
  }
  set pin [get_pins -of_objects $flop -filter "is_register_clock"]
  set source [clock_source $pin $level]
  dict incr counts "$label flops"
  if {$source eq "gate"} {
    dict incr counts "$label gated"
  } else {
    puts $report "$label $name $source"
  }
}
close $report

# summary
set passed 1
set parts {}
foreach label {pre_part pre_top} {
  set flops [expr {[dict exists $counts "$label flops"] ? [dict get $counts "$label flops"] : 0}]
  set gated [expr {[dict exists $counts "$label gated"] ? [dict get $counts "$label gated"] : 0}]
  set share [expr {$flops > 0 ? 100.0 * $gated / $flops : 0.0}]
  if {$flops == 0 || $share < $limit} {
    set passed 0
  }
  lappend parts [format "%s %.1f%% (%d of %d flops)" $label $share $gated $flops]
}
set line "gating-share: [join $parts {, }] behind a clock gate, against $limit% at least"
if {$passed} {
  puts "$line: PASS"
} else {
  puts "$line: FAIL"
  exit 1
}
