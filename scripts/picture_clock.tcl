# routed picture of a level's clock tree, each stage below the clock port in
# its own highlight colour, drawn by openroad under QT_QPA_PLATFORM=offscreen
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# walk the tree from the port through buffers, inverters and clock gates
set port [$block findBTerm $::env(PICTURE_CLOCK)]
if {$port eq "NULL"} {
  utl::error FLW 920 "picture_clock: no port $::env(PICTURE_CLOCK)"
}
set level 0
set nets [list [$port getNet]]
set counts {}
while {[llength $nets] > 0 && $level < 16} {
  set next {}
  foreach net $nets {
    set drives_tree 0
    foreach pin [$net getITerms] {
      set kind [[[$pin getInst] getMaster] getName]
      if {![$pin isOutputSignal] && ([string match {BUF*} $kind] || [string match {INV*} $kind] || [string match {ICG*} $kind])} {
        set drives_tree 1
      }
    }
    if {$drives_tree} {
      gui::highlight_net [$net getName] [expr {min($level, 7)}]
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master [$inst getMaster]
      set kind [$master getName]
      if {![string match {BUF*} $kind] && ![string match {INV*} $kind] && ![string match {ICG*} $kind]} continue
      gui::highlight_inst [$inst getName] [expr {min($level, 7)}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  lappend counts "level $level: [llength $nets] nets"
  set nets $next
  incr level
}
puts "picture_clock: [join $counts {, }]"

# leaf nets and cells left out, only the tree's stages in colour
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
gui::fit
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit
