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
  write_abstract_lef $::env(VIEW_DIR)/pre_part.lef.full

  # The abstract's obstruction on the pin layer merges the pins themselves
  # into one strip along the spine edge, which left the top's router a short
  # at every pin; the strip goes, since nothing but the pins lies there.
  set pin_depth 0.084
  set source [open $::env(VIEW_DIR)/pre_part.lef.full]
  set lines [split [read $source] \n]
  close $source
  set kept {}
  set in_obs 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obs && $layer eq "M5" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      if {$y1 == 0 && $y2 <= $pin_depth} continue
    }
    lappend kept $line
  }
  set lef [open $::env(VIEW_DIR)/pre_part.lef w]
  puts -nonewline $lef [join $kept \n]
  close $lef
}
