# tclsh part_outline.tcl AREA LANES
# Partition outline from the standard-cell area A (scan flops included): the
# core holds A / 0.62 beside the macro stacks and their halos, and its width
# exceeds its height by 15 um, so that four partitions and five 8 um channels
# across and two partitions, the 40 um spine and two 5 um channels down make
# the 2:1 die of the top. Prints DIE_AREA and CORE_AREA in um.
lassign $argv area lanes
set macro_width 16.72
set stack_height 84.0
set halo 4.0
set margin 2.16
set site 0.054
set row 0.27

set stacks $lanes
set blocked [expr {$stacks * ($macro_width + $halo) * ($stack_height + $halo)}]
set need [expr {$area / 0.62 + $blocked}]

# core_h * (core_h + 15) = need
set core_h [expr {(-15.0 + sqrt(225.0 + 4.0 * $need)) / 2.0}]
set core_h [expr {ceil($core_h / $row) * $row}]
set core_w [expr {ceil(($core_h + 15.0) / $site) * $site}]
set free [expr {$core_w * $core_h - $blocked}]
set strip [expr {($core_w - $lanes * $macro_width) / $lanes}]

puts [format "# core %.3f x %.3f um, free %.0f um2, start utilization %.3f, strip %.2f um a lane, band %.2f um" \
  $core_w $core_h $free [expr {$area / $free}] $strip [expr {$core_h - $stack_height - $halo}]]
puts [format "export DIE_AREA = 0 0 %.3f %.3f" [expr {$core_w + 2 * $margin}] [expr {$core_h + 2 * $margin}]]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$core_w + $margin}] [expr {$core_h + $margin}]]
