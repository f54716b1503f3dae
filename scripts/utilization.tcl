read_lef $::env(TECH_LEF)
foreach lef $::env(UTILIZATION_LEFS) {
  read_lef $lef
}
set level $::env(UTILIZATION_LEVEL)
set stage $::env(UTILIZATION_STAGE)

# a netlist gives its cell area, a layout also the free core
if {$stage eq "start"} {
  read_verilog $::env(UTILIZATION_NETLIST)
  link_design $level
} else {
  read_def $::env(UTILIZATION_DEF)
}
set block [ord::get_db_block]
set um2 [expr {1.0 / ([$block getDefUnits] * [$block getDefUnits])}]

# Standard cells, fillers left out, as taps and ties stand in rows like
# logic. A synthesized flop counts as its scan twin, which replaces it
# before placement.
set cell_area 0.0
set boxes {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {$stage eq "start" && [regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_\w+)$} [$master getName] -> edge size flavour]} {
    set master [[ord::get_db] findMaster SDF${edge}x${size}$flavour]
  }
  if {[$master isBlock]} {
    lappend boxes [$instance getBBox]
  } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] * $um2}]
  }
}
set line [format "%s %s cells %.2f" $level $stage $cell_area]

# core less the macros and their halos, clipped to the core and merged
if {$stage ne "start"} {
  set core [$block getCoreArea]
  set halo [expr {round($::env(UTILIZATION_HALO) * [$block getDefUnits])}]
  set rectangles {}
  set xs [list [$core xMin] [$core xMax]]
  set ys [list [$core yMin] [$core yMax]]
  foreach box $boxes {
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    if {$x0 >= $x1 || $y0 >= $y1} continue
    lappend rectangles [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set blocked 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys $j+1]
      foreach rectangle $rectangles {
        lassign $rectangle rx0 ry0 rx1 ry1
        if {$rx0 <= $x0 && $x1 <= $rx1 && $ry0 <= $y0 && $y1 <= $ry1} {
          set blocked [expr {$blocked + double($x1 - $x0) * ($y1 - $y0) * $um2}]
          break
        }
      }
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] * $um2}]
  append line [format " core %.2f blocked %.2f macros %d" $core_area $blocked [llength $boxes]]
}

set handle [open $::env(UTILIZATION_FIGURES) a]
puts $handle $line
close $handle
puts $line
