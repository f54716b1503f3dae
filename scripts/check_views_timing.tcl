# Port slacks of one corner, on the routed level or on its timing model, one
# line a port: name, direction, setup slack, hold slack.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {$::env(CHECK_SIDE) eq "routed"} {
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
  read_spef $::env(CHECK_SPEF)
} else {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_WRAPPER_TOP)
}

# Port delays count from the clock at the port on both sides, because the
# model has no register to take the mean arrival from. Without drivers the
# constraints are those that the model was written from.
array set reset_clock $::env(CHECK_RESETS)
set source [open $::env(CHECK_SDC)]
set lines {}
foreach line [split [read $source] \n] {
  if {[regexp {^\s*source\s} $line]} {
    continue
  }
  if {!$::env(CHECK_DRIVERS) && [regexp {^\s*set_driving_cell\s} $line]} {
    continue
  }
  if {[array size reset_clock] > 0 && [regexp {^\s*set_max_delay\s.*-ignore_clock_latency} $line]} {
    continue
  }
  regsub -all {\[at_mean_arrival\s+(\S+)\]} $line {[list -clock \1]} line
  lappend lines $line
}
close $source

# a reset bounded from its pin is timed against its own clock instead
foreach {port clock} [array get reset_clock] {
  lappend lines "set_input_delay 0 -clock $clock \[get_ports $port\]"
}
set copy [open $::env(CHECK_SDC_COPY) w]
puts $copy [join $lines \n]
close $copy
read_sdc $::env(CHECK_SDC_COPY)
set_propagated_clock [all_clocks]

proc worst_slack {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    return none
  }
  return [format %.2f [get_property $path slack]]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set out [open $::env(CHECK_OUT).part w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  puts $out "$name $direction [worst_slack $side $port -path_delay max] [worst_slack $side $port -path_delay min]"
}
close $out
file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)
