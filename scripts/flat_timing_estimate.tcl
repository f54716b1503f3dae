read_lef $::env(TECH_LEF)
foreach lef $::env(ESTIMATE_LEFS) {
  read_lef $lef
}
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)

# No constraints are read, because the estimate passes over clock nets of
# ideal clocks and nets held by case analysis, and every net needs its wire.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
write_verilog $::env(ESTIMATE_NETLIST)
