# Swap every flop for its scan twin, which takes over D, CLK and QN, and give each
# scan and clock-gate test enable the scan_en port. Flops whose name matches
# SCAN_PLAIN_FLOPS (the reset synchronizers) stay plain.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 903 "scan_swap: no scan_en net"
}
set plain {}
if {[info exists ::env(SCAN_PLAIN_FLOPS)]} {
  set plain $::env(SCAN_PLAIN_FLOPS)
}

set swapped 0
set kept 0
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  # flops: DFFHQNxN to SDFHxN, DFFLQNxN to SDFLxN
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge size flavor]} {
    set skip 0
    foreach pattern $plain {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {$skip} {
      incr kept
      continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
      utl::error FLW 904 "scan_swap: no scan twin of $master_name"
    }

    # swapMaster refuses a master with more pins, so build the twin anew
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
    continue
  }
  if {[string match DFF* $master_name]} {
    utl::error FLW 906 "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
  }

  # clock gates: test enable from the port
  if {[string match ICG* $master_name]} {
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
    $test disconnect
    $test connect $scan_enable
    incr gates
  }
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

utl::info FLW 907 "scan_swap: $swapped flops swapped, $kept kept plain, $gates clock gates on scan_en"
