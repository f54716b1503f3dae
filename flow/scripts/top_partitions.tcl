# partitions in two rows of four along the spine, each column holding the
# north and south partners of its first merge node (u_part2c, u_part2c+1);
# the south row is mirrored about x so that both rows face the spine with
# their port edges
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set spine_south [expr {($height - $::env(TOP_SPINE_HEIGHT)) / 2.0}]
set spine_north [expr {($height + $::env(TOP_SPINE_HEIGHT)) / 2.0}]

# origins on the common grid of the M5 and M7 tracks
set grid 0.192
set columns 4

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "pre_part"} continue
  if {![regexp {u_part([0-9]+)$} [$inst getName] -> part]} {
    utl::error FLW 920 "top_partitions: no partition index in [$inst getName]"
  }
  set part_width [expr {[$master getWidth] / double($dbu)}]
  set part_height [expr {[$master getHeight] / double($dbu)}]
  set channel [expr {($width - $columns * $part_width) / ($columns + 1)}]
  set column [expr {$part / 2}]
  set x [expr {$channel + $column * ($part_width + $channel)}]
  set x [expr {round($x / $grid) * $grid}]
  if {$part % 2 == 0} {
    set y $spine_north
    set orientation R0
  } else {
    set y [expr {$spine_south - $part_height}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The abstracts leave gaps on M1 to M6 near their edges, into which the top's
# straps and wires would reach; an obstruction covers each partition but for
# a strip along its pin edge, where the top's wires land on the pins.
set tech [[ord::get_db] getTech]
set pin_strip [expr {round(0.3 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pre_part"} continue
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {[$inst getOrient] eq "R0"} {
    incr y0 $pin_strip
  } else {
    incr y1 -$pin_strip
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
  }
}

# The requeue unit meets the match engine's rq_ready and drives rq_valid and
# rq_data on the east edge, and both sides of it are port budgets; left to
# itself the placer drew it to the root merge, 275 um from its ports. It is
# held to the east end of the spine, as the floorplan plans it.
set requeue_width 60.0
set x0 [expr {round(($width - $requeue_width) * $dbu)}]
set x1 [expr {round(($width - 2.16) * $dbu)}]
set y0 [expr {round(($spine_south + 0.54) * $dbu)}]
set y1 [expr {round(($spine_north - 0.54) * $dbu)}]
set region [odb::dbRegion_create $block requeue_east]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region requeue_east]
set members 0
foreach inst [$block getInsts] {
  if {[string match {u_requeue.*} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "top_partitions: $members requeue cells held to the east end of the spine"
