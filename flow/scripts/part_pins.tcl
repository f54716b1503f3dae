# every port on the spine edge (south), in data-flow order from west to east:
# downlink, then clock, reset and scan at the middle, then uplink
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]

proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        regexp {\[(\d+)\]$} $name -> bit
        lappend found [list [expr {[info exists bit] ? $bit : 0}] $name]
        unset -nocomplain bit
      }
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

set downlink [ports_like {dn_valid dn_ready dn_wake dn_op* dn_lane* dn_data*}]
set uplink [ports_like {up_ready up_valid up_kind up_error_valid up_error_data* up_watermark_valid up_watermark* up_seq* up_handle* up_price*}]

# scan inputs and outputs alternate around the clock
set scan_in [ports_like {scan_in*}]
set scan_out [ports_like {scan_out*}]
set middle {}
set half [expr {[llength $scan_in] / 2}]
foreach input [lrange $scan_in 0 $half-1] output [lrange $scan_out 0 $half-1] {
  lappend middle $input $output
}
lappend middle core_rst_n core_clk scan_en
foreach input [lrange $scan_in $half end] output [lrange $scan_out $half end] {
  lappend middle $input $output
}

set order [concat $downlink $middle $uplink]
if {[llength $order] != [llength [$block getBTerms]]} {
  utl::error FLW 901 "part_pins: [llength $order] of [llength [$block getBTerms]] ports are in the pin order"
}

# even spacing on the M5 tracks, 2 um in from each corner
set track 0.048
set offset 0.012
set west [expr {[$die xMin] / double($dbu) + 2.0}]
set east [expr {[$die xMax] / double($dbu) - 2.0}]
set south [expr {[$die yMin] / double($dbu)}]
set step [expr {($east - $west) / ([llength $order] - 1)}]
set index 0
foreach name $order {
  set x [expr {$west + $index * $step}]
  set x [expr {$offset + round(($x - $offset) / $track) * $track}]
  place_pin -pin_name $name -layer M5 -location [list $x $south] -force_to_die_boundary
  incr index
}
