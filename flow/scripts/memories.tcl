# tclsh memories.tcl PLATFORM_DIR OUT_DIR RTL_FILES..
# Writes OUT_DIR/memories.mk with the kit's views of every macro that the RTL
# instantiates, and OUT_DIR/NAME_nopower.lib, each Liberty view without its
# power tables, for the power and drop runs.
lassign $argv platform out
set sources [lrange $argv 2 end]
file mkdir $out

# withdrawn by the memory release
set withdrawn {fakeram_256x128}

# macros named in the RTL
set used {}
foreach source $sources {
  set channel [open $source]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {\m(fakeram\w*)\s+(?:#\s*\(.*?\)\s*)?u_\w+} $text] {
    if {$name ni $used} {
      lappend used $name
    }
  }
}
if {![llength $used]} {
  puts stderr "memories: no macro found in the RTL"
  exit 1
}

# kit views
set lefs {}
set libs {}
foreach name [lsort $used] {
  if {$name in $withdrawn} {
    puts stderr "memories: $name is withdrawn and must not be used"
    exit 1
  }
  set lef [file join $platform lef $name.lef]
  set lib [file join $platform lib NLDM $name.lib]
  if {![file exists $lef] || ![file exists $lib]} {
    puts stderr "memories: the kit has no view of $name"
    exit 1
  }
  lappend lefs $lef
  lappend libs $lib

  # power-free copy: drop every internal_power group and the leakage figures
  set channel [open $lib]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set depth 0
  foreach line $lines {
    if {$depth > 0} {
      incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
      continue
    }
    if {[regexp {^\s*internal_power\s*\(} $line]} {
      set depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
      continue
    }
    if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
      continue
    }
    lappend kept $line
  }
  set channel [open [file join $out ${name}_nopower.lib] w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}

foreach view [concat $lefs $libs] {
  foreach name $withdrawn {
    if {[string match *$name* $view]} {
      puts stderr "memories: $view is withdrawn"
      exit 1
    }
  }
}

set channel [open [file join $out memories.mk] w]
puts $channel "MEMORY_NAMES = [lsort $used]"
puts $channel "MEMORY_LEFS = $lefs"
puts $channel "MEMORY_LIBS = $libs"
puts $channel "MEMORY_NOPOWER_LIBS = [lmap name [lsort $used] {file join [file normalize $out] ${name}_nopower.lib}]"
close $channel
