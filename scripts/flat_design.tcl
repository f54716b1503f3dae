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
read_sdc $::env(ANALYSIS_SDC)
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
