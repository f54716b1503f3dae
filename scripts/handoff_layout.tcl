# netlist with every cell and its supply pins, and the abstract where asked
read_db $::env(HANDOFF_DB)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)

if {$::env(HANDOFF_LEF) ne ""} {
  set ::abstract_file $::env(HANDOFF_LEF)
  source $::env(HANDOFF_ABSTRACT_HOOK)
}
