# cfg_clk is balanced against core_clk where the two clocks meet: its root
# gets a buffer chain at the port until the mean arrival at the cfg_clk
# registers is that at the top's own core_clk registers.
# The platform's estimate of clock wires (51 ohm/um) read the long core_clk
# trunk about 48 ps late against the routed top, and the chain of buffers at
# the cfg_clk port hardly at all, so cfg_clk came out 20 to 51 ps after
# core_clk once routed (runs top-e and top-f-tree4-g). The balance
# is therefore read with the clock wires of M5, where the trunk mostly runs,
# and the platform's estimate is restored after it.
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    if {[string match {*u_icg/CLK} $name] || [string match {clockgate*} $name]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks full_name] ne $clock} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

set port [$block findBTerm cfg_clk]
lassign [[$port getBBox] xMin] port_x
set port_y [[$port getBBox] yMax]
set dbu [$block getDefUnits]
set added 0
while {$added < 40} {
  set core_mean [mean_arrival core_clk]
  set cfg_mean [mean_arrival cfg_clk]
  if {$core_mean - $cfg_mean < 15.0} break
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets cfg_clk] \
    -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) + 1.0}]] \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delay]
  incr added
  estimate_parasitics -placement
}
puts [format "top_post_cts: %d delay buffers on cfg_clk, mean arrival core_clk %.1f ps, cfg_clk %.1f ps" \
  $added [mean_arrival core_clk] [mean_arrival cfg_clk]]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
detailed_placement

source $::env(FLOW_SCRIPTS)/post_cts.tcl

# Some of the west ports' capture registers sit near the root of their
# column's tree and are clocked about 50 ps before the mean arrival, from
# which the port budgets count, which left their input paths about 1 ps at
# sign-off. Each leaf net gets one delay buffer for those of its registers
# that capture from the ref_ and ord_ inputs with under 25 ps of setup slack
# here, where the constraints are read behind the tree, and that the tree
# clocks at least 10 ps before the mean, so that none is pushed past the port
# skew limit. A delay buffer adds about 30 ps at SS once routed, and
# registers that the estimate put just before the mean had come out up to
# 40.6 ps after it, over the limit of 35.7 ps (run top-f-closeA). Slacks and
# arrivals are read here with the clock wires of M5, as above, and the
# platform's estimate is restored after the step.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set queue {}
foreach port [$block getBTerms] {
  if {[regexp {^(ref|ord)_(valid|data)} [$port getName]] && [$port getIoType] eq "INPUT"} {
    lappend queue [$port getNet]
  }
}
set seen [dict create]
set captures [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} continue
    if {[$master isSequential]} {
      dict set captures [$inst getName] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
set core_mean [mean_arrival core_clk]
set leaves [dict create]
foreach name [dict keys $captures] {
  set data [get_pins -quiet "$name/D"]
  set clock [get_pins -quiet "$name/CLK"]
  if {$data eq "" || $clock eq ""} continue
  set slack [get_property $data slack_max]
  if {$slack eq "" || $slack >= 25.0} continue
  set arrival [get_property $clock arrival_max_rise]
  if {$arrival eq "" || $arrival >= $core_mean - 10.0} continue
  dict lappend leaves [get_full_name [get_nets -of_objects $clock]] $clock
}
set delayed 0
dict for {net pins} $leaves {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -buffer_name port_clock_delay -net_name port_clock_delay
  incr delayed [llength $pins]
}
puts [format "top_post_cts: %d of %d port registers on %d leaf nets delayed, mean arrival core_clk %.1f ps" \
  $delayed [dict size $captures] [dict size $leaves] $core_mean]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {$delayed > 0} {
  detailed_placement
}


# Every input port keeps a buffer of its own before any logic, which the
# repair can take away; the scan inputs into the chain gating lost theirs.
set added 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [string match *clk [$port getName]]} continue
  set bare 0
  foreach load [$net getITerms] {
    if {![regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_buffer
    incr added
  }
}
puts "top_post_cts: $added input ports given a buffer"
if {$added > 0} {
  detailed_placement
}
