# Stitch the scan flops into chains by place, once the cells have a first
# global placement: the flops of each clock domain are cut into columns of
# equal count, and each chain runs from its scan_in pin away from the pins'
# edge along the west half of its column and back along the east half to a
# buffer on its scan_out pin.
# Chain c uses scan_in[c] and scan_out[c]; SCAN_CHAINS_<clock> names each
# clock's chains, as "first count".
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# a first placement where the flow skipped it, as it does with placed pins
set unplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# the clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# scan flops by domain, with their places
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 910 "scan_stitch: no clock port found for [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set longest 0
dict for {clock flops} $domains {
  set variable SCAN_CHAINS_$clock
  if {![info exists ::env($variable)]} {
    utl::error FLW 911 "scan_stitch: $variable does not give the chains of $clock"
  }
  lassign $::env($variable) first count
  set total [llength $flops]
  set flops [lsort -integer -index 0 $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set column [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set index [expr {$first + $chain}]
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      utl::error FLW 912 "scan_stitch: no scan port $index"
    }

    # away from the pins' edge on the west half, back to it on the east half
    set half [expr {[llength $column] / 2}]
    set pin_y [[[lindex [$output getBPins] 0] getBBox] yMin]
    set pins_high [expr {$pin_y > [lindex [lsort -integer -index 1 $column] $half 1]}]
    set away [expr {$pins_high ? "-decreasing" : "-increasing"}]
    set back [expr {$pins_high ? "-increasing" : "-decreasing"}]
    set order [concat [lsort -integer $away -index 1 [lrange $column 0 $half-1]] [lsort -integer $back -index 1 [lrange $column $half end]]]
    set longest [expr {max($longest, [llength $order])}]

    # scan input pin to the first flop
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $input connect $net
    }
    foreach entry $order {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # last flop to the scan output pin, whose tie cell goes
    set port_net [$output getNet]
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      } else {
        utl::error FLW 913 "scan_stitch: scan_out\[$index\] is driven by [$inst getName]"
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set last [lindex $order end 2]
    set box [$last getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 914 "scan_stitch: $total flops of $clock in $count chains"
}
if {$longest > 400} {
  utl::error FLW 915 "scan_stitch: a chain holds $longest flops, over the limit of 400"
}
utl::info FLW 916 "scan_stitch: longest chain $longest flops"
