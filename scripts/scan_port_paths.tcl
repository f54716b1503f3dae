# Every pin that the top's scan_in ports reach must be a scan flop's SI pin
# or a partition's scan_in pin, through buffers, inverters and AND gates
# opened by scan_en, which is what the mission mode's setup false path from
# those ports rests on.
set inputs $::env(SCAN_PATHS_INPUTS)
set ports $::env(SCAN_PATHS_PORTS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SCAN_PATHS_PART_LEF)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SCAN_PATHS_PART_LIB)
read_verilog $inputs/pre_top.v
if {[catch {link_design pre_top} message]} {
  puts "scan port paths: FAIL, the netlist does not link: $message"
  exit 1
}

# Each port's net is followed through buffers and inverters to the pins
# that take it, which must be scan inputs.
proc loads_of {net} {
  get_pins -quiet -of_objects $net -filter "direction == input"
}

# whether a net is scan_en, through buffers and an even count of inverters
proc is_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_full_name $port] eq "scan_en"} {
        return [expr {!$inverted}]
      }
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $drivers]
    set library_cell [get_property $cell liberty_cell]
    if {$library_cell eq ""} {
      return 0
    }
    if {[get_property $library_cell is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![get_property $library_cell is_buffer]} {
      return 0
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return 0
}
set checked 0
set bad 0
foreach port [get_ports $ports] {
  set name [get_full_name $port]
  set nets [list [get_nets -of_objects $port]]
  set ends 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [loads_of $net] {
      set pin_name [get_full_name $pin]
      set cell [get_cells -of_objects $pin]
      set library_cell [get_property $cell liberty_cell]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
        lappend nets [get_nets -of_objects $output]
        continue
      }
      # a gate that passes the chain only while scan_en is high
      set others [get_pins -of_objects $cell -filter "direction == input"]
      if {$library_cell ne "" && [regexp {^AND2x} [get_property $cell ref_name]] && [llength $others] == 2} {
        set other [lindex [lsearch -all -inline -not -exact [lmap other $others {get_full_name $other}] $pin_name] 0]
        if {[is_scan_enable [get_nets -of_objects [get_pins $other]]]} {
          lappend nets [get_nets -of_objects $output]
          continue
        }
      }
      incr ends
      if {![regexp {/SI$} $pin_name] && ![regexp {^u_part[0-9]+/scan_in\[[0-9]+\]$} $pin_name]} {
        puts "scan port paths: FAIL, $name reaches $pin_name"
        incr bad
      }
    }
  }
  if {$ends == 0} {
    puts "scan port paths: FAIL, $name reaches no pin"
    incr bad
  }
  incr checked $ends
}
if {$bad > 0} {
  puts "scan port paths: FAIL, $bad of $checked ends are not scan inputs"
  exit 1
}
puts "scan port paths: [llength [get_ports $ports]] ports, $checked ends, each a scan flop's SI or a partition's scan_in, PASS"
