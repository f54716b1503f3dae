# One mode's constraints as the routed level reads them, written out so that
# they source nothing and name their port reference pins.
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

# port budgets count from the mean arrival on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
