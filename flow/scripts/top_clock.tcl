# core_clk trunk of the top: one driver at the spine centre, one for each
# pair of columns and one for each column, before the tree is built
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set spine_y [expr {([$die yMin] + [$die yMax]) / 2}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

# column centres from the partitions that stand in them
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pre_part"} continue
  regexp {u_part([0-9]+)$} [$inst getName] -> part
  set box [$inst getBBox]
  dict set columns [expr {$part / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {[dict size $columns] != 4} {
  utl::error FLW 930 "top_clock: found [dict size $columns] partition columns, not 4"
}

proc trunk_driver {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# sinks of the port net, by column
set port_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach pin [$port_net getITerms] {
  set inst [$pin getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 0
  set distance 1e18
  dict for {column column_x} $columns {
    if {abs($x - $column_x) < $distance} {
      set distance [expr {abs($x - $column_x)}]
      set nearest $column
    }
  }
  dict lappend sinks $nearest $pin
}

# spine centre, column pairs, columns
set trunk [trunk_driver clk_trunk_centre $centre_x $spine_y $port_net]
set pair_west [trunk_driver clk_trunk_west [expr {([dict get $columns 0] + [dict get $columns 1]) / 2}] $spine_y $trunk]
set pair_east [trunk_driver clk_trunk_east [expr {([dict get $columns 2] + [dict get $columns 3]) / 2}] $spine_y $trunk]
dict for {column column_x} $columns {
  set pair [expr {$column < 2 ? $pair_west : $pair_east}]
  set tap [trunk_driver clk_column_$column $column_x $spine_y $pair]
  foreach pin [dict get $sinks $column] {
    $pin disconnect
    $pin connect $tap
  }
  puts "top_clock: column $column drives [llength [dict get $sinks $column]] sinks"
}

detailed_placement
