# Views of the routed partition for the top, one corner a session, because
# with several corners loaded every view takes the slow clock to output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# the views are written without the driving cell on the clock port, which
# would count into every arc
set source [open $::env(VIEW_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
file mkdir $::env(VIEW_DIR)
set copy [open $::env(VIEW_DIR)/views_$::env(VIEW_CORNER).sdc w]
puts $copy [join $lines \n]
close $copy
read_sdc $::env(VIEW_DIR)/views_$::env(VIEW_CORNER).sdc

# the routed tree and the extracted wires
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name pre_part_$::env(VIEW_CORNER) $::env(VIEW_DIR)/pre_part_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  # The abstract keeps the shapes as they are near the edges, which covers
  # the pin strip that the top routes in, and closes the rest
  # (VIEW_ABSTRACT_HOOK). A merged strip on the pin layer had taken the pins
  # in, and a grown obstruction over the pins' own wire ends left end-of-line
  # keep-out faults at the top, on shapes that are the pin's own net.
  set ::abstract_file $::env(VIEW_DIR)/pre_part.lef.full
  source $::env(VIEW_ABSTRACT_HOOK)

  # Each M5 obstruction that touches an M5 pin is metal of that pin's net (the
  # partition's wire onto it), so it joins the pin's port; the top then sees
  # the wire end as the pin's and not as another object.
  set source [open $::env(VIEW_DIR)/pre_part.lef.full]
  set lines [split [read $source] \n]
  close $source
  proc rect_of {line} {
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      return [list $x1 $y1 $x2 $y2]
    }
    return {}
  }
  proc touches {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 + 1e-6 && $bx1 <= $ax2 + 1e-6 && $ay1 <= $by2 + 1e-6 && $by1 <= $ay2 + 1e-6}
  }
  # pins' M5 rectangles, by line number
  set pin_rects {}
  set pin ""
  set layer ""
  set in_obs 0
  set obs_m5 {}
  set index 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {[set rect [rect_of $line]] ne {} && $layer eq "M5"} {
      if {$pin ne ""} {
        lappend pin_rects [list $index $rect]
      } elseif {$in_obs} {
        lappend obs_m5 [list $index $rect]
      }
    }
    incr index
  }
  set moved {}
  set dropped {}
  set joined 0
  foreach obs $obs_m5 {
    lassign $obs obs_index obs_rect
    foreach pin_rect $pin_rects {
      lassign $pin_rect pin_index rect
      if {[touches $rect $obs_rect]} {
        dict lappend moved $pin_index [lindex $lines $obs_index]
        lappend dropped $obs_index
        incr joined
        break
      }
    }
  }
  set kept {}
  set index 0
  foreach line $lines {
    if {$index ni $dropped} {
      lappend kept $line
      if {[dict exists $moved $index]} {
        regexp {^\s*} $line indent
        foreach extra [dict get $moved $index] {
          lappend kept "$indent[string trimleft $extra]"
        }
      }
    }
    incr index
  }
  if {$joined < [llength $pin_rects]} {
    utl::warn FLW 931 "part_views: $joined of [llength $pin_rects] M5 pin shapes have a wire end in the obstructions"
  }
  puts "part_views: $joined M5 wire ends joined to their pins"
  set lef [open $::env(VIEW_DIR)/pre_part.lef w]
  puts -nonewline $lef [join $kept \n]
  close $lef
}
