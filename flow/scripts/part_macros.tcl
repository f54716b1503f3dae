# record macros: each lane's two banks stacked from the north edge of the core,
# lanes in mirrored pairs around a shared logic strip, pin edges toward the strip
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# macro origins on the site and M5 track grid across, and on the M4 track grid up
set grid_x 0.432
set grid_y 0.048

# Stacked banks keep a gap of 21 M4 tracks, because pins near the shared edge
# left spacing faults against the other bank's obstruction when they abutted.
set bank_gap 1.008

set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {![regexp {lane[^0-9]*([0-9]+)} $name -> lane] || ![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
    utl::error FLW 902 "part_macros: no lane and bank in the name $name"
  }
  dict set lanes $lane $bank $inst
}
# each lane gets an equal share of the width, so a lone last lane has a strip
# of its own as wide as each lane's half of a shared one
set lane_count [dict size $lanes]
set lane_width [expr {($core_x1 - $core_x0) / $lane_count}]

dict for {lane banks} $lanes {
  set pair [expr {$lane / 2}]
  set west_side [expr {$lane % 2 == 0}]
  set pair_x0 [expr {$core_x0 + 2 * $pair * $lane_width}]
  set pair_x1 [expr {min($core_x1, $pair_x0 + 2 * $lane_width)}]
  dict for {bank inst} $banks {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$west_side} {
      # mirrored, so the pins on the left edge of the view face east
      set x $pair_x0
      set x [expr {ceil(($x - 1e-6) / $grid_x) * $grid_x}]
      set orientation MY
    } else {
      set x [expr {$pair_x1 - $width}]
      set x [expr {floor(($x + 1e-6) / $grid_x) * $grid_x}]
      set orientation R0
    }
    set y [expr {$core_y1 - ($bank + 1) * $height - $bank * $bank_gap}]
    set y [expr {floor(($y + 1e-6) / $grid_y) * $grid_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}
