# top pins by interface: reference and order paths west, requeue and hazard
# east, the configuration slave north through the central channel, clocks,
# resets and scan south; each group in data-flow order around its centre
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set spine [expr {$height / 2.0}]

# ports that match the patterns, buses in bit order
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend found [list $bit $name]
      }
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# One group along an edge, centred on a place, on alternating layers. The
# flow sources this file inside a procedure, so the shared values are global.
array set ::track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
array set ::track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set ::die_width $width
set ::die_height $height
proc place_group {names edge centre step layers} {
  set width $::die_width
  set height $::die_height
  set count [llength $names]
  set start [expr {$centre - ($count - 1) * $step / 2.0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$start + $index * $step}]
    set along [expr {$::track_offset($layer) + round(($along - $::track_offset($layer)) / $::track_pitch($layer)) * $::track_pitch($layer)}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $width $along] }
      north { set location [list $along $height] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# west and east, at the spine
place_group [ports_like {ref_valid ref_ready ref_data* ord_valid ord_ready ord_data*}] west $spine 0.128 {M4 M6}
place_group [ports_like {rq_valid rq_ready rq_data* hz_valid hz_ready hz_data* hz_ans_valid* hz_ans_data*}] east $spine 0.128 {M4 M6}

# north, inside the channel between the second and third columns
place_group [ports_like {axi_aw* axi_w* axi_b* axi_ar* axi_r*}] north [expr {$width / 2.0}] 0.064 {M5 M7}

# south: each partition's scan ports under it on M5, the top's own core_clk
# chains spread along the edge on M7 over the slice of the spine that each
# stitches, and clocks, resets and the cfg_clk chain at the centre on M5
set part_chains $::env(PART_SCAN_CHAINS)
lassign $::env(SCAN_CHAINS_core_clk) core_first core_count
lassign $::env(SCAN_CHAINS_cfg_clk) cfg_first cfg_count
set part_width [expr {[[[ord::get_db] findMaster pre_part] getWidth] / double($dbu)}]
set columns 4
set channel [expr {($width - $columns * $part_width) / ($columns + 1)}]

for {set column 0} {$column < $columns} {incr column} {
  set group {}
  foreach part [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    set first [expr {$core_first + $core_count + $cfg_count + $part * $part_chains}]
    for {set chain $first} {$chain < $first + $part_chains} {incr chain} {
      lappend group "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  set centre [expr {$channel + $column * ($part_width + $channel) + $part_width / 2.0}]
  place_group $group south $centre 0.864 {M5}
}

for {set chain $core_first} {$chain < $core_first + $core_count} {incr chain} {
  set centre [expr {($chain - $core_first + 0.5) * $width / $core_count}]
  place_group [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south $centre 0.128 {M7}
}

set middle [ports_like {scan_en core_rst_n core_clk cfg_clk cfg_rst_n}]
for {set chain $cfg_first} {$chain < $cfg_first + $cfg_count} {incr chain} {
  lappend middle "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_group $middle south [expr {$width / 2.0}] 0.192 {M5}
