set inputs $::env(ANALYSIS_INPUTS)
set limit $::env(SLVT_SHARE_LIMIT)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# flat, so that a partition's cells are named below its instance
read_verilog $inputs/pre_part.v
read_verilog $inputs/pre_top.v
if {![link_design pre_top -no_black_boxes]} {
  puts "slvt-share: FAIL, the netlists do not link"
  exit 1
}

# Standard cells by threshold flavour, the top's own and those of one
# partition. Cells without a Liberty view (taps, fillers) and the macros
# are left out.
set counts {}
set first ""
foreach cell [lsort -dictionary [get_cells *]] {
  set name [get_full_name $cell]
  set slash [string first / $name]
  if {$slash > 0} {
    set partition [string range $name 0 [expr {$slash - 1}]]
    if {$first eq ""} {
      set first $partition
    }
    if {$partition ne $first} continue
    set level pre_part
  } else {
    set level pre_top
  }
  if {[get_property $cell liberty_cell] in {"" NULL} || [get_property $cell is_memory]} {
    dict incr counts "$level other"
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
    puts "slvt-share: FAIL, [get_property $cell ref_name] of $name has no threshold flavour"
    exit 1
  }
  dict incr counts "$level $flavour"
  dict incr counts "$level cells"
}

# summary
set passed 1
set parts {}
foreach level {pre_part pre_top} {
  set cells 0
  set slvt 0
  if {[dict exists $counts "$level cells"]} {
    set cells [dict get $counts "$level cells"]
  }
  if {[dict exists $counts "$level SL"]} {
    set slvt [dict get $counts "$level SL"]
  }
  set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
  if {$cells == 0 || $share > $limit} {
    set passed 0
  }
  lappend parts [format "%s %.1f%% (%d of %d cells)" $level $share $slvt $cells]
}
set line "slvt-share: [join $parts {, }] against $limit% at most"
if {$passed} {
  puts "$line: PASS"
} else {
  puts "$line: FAIL"
  exit 1
}
