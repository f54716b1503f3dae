# routed picture of one level with its units in highlight colours, drawn
# by openroad under QT_QPA_PLATFORM=offscreen
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# unit of a register or a macro by its name, as {pattern group label}
set units $::env(PICTURE_UNITS)
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  foreach {pattern group label} $::units {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return ""
}

# Combinational cells carry no unit name after synthesis, so each takes the
# unit that most of its neighbours on signal nets have, over a few rounds.
set group_of [dict create]
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} continue
  set group [unit_of [$inst getName]]
  if {$group ne ""} {
    dict set group_of [$inst getName] $group
  } else {
    lappend open $inst
  }
}
for {set round 0} {$round < 4} {incr round} {
  set still {}
  foreach inst $open {
    set votes [dict create]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > 40} continue
      foreach other $pins {
        set name [[$other getInst] getName]
        if {[dict exists $group_of $name]} {
          dict incr votes [dict get $group_of $name]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend still $inst
      continue
    }
    set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    dict set group_of [$inst getName] $best
  }
  set open $still
}

set counts [dict create]
foreach {name group} $group_of {
  gui::highlight_inst $name $group
  dict incr counts $group
}
puts "picture_units: [dict size $group_of] instances coloured, [llength $open] left grey"
foreach {pattern group label} $units {
  puts "picture_units: group $group $label ($pattern), [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}] instances"
}

# cells and highlights only, so the colours are not hidden by wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
gui::fit
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit
