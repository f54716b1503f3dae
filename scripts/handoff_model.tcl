# One corner's timing model of a routed level, in a session of its own,
# because with several corners loaded the fast model takes the slow clock to
# output.
foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
read_db $::env(MODEL_DB)

# The model is written from the mode constraints without set_driving_cell,
# which would count the driver of every input, the clock ports included, into
# each arc.
set source [open $::env(MODEL_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set copy [open $::env(MODEL_SDC_COPY) w]
puts $copy [join $lines \n]
close $copy
read_sdc $::env(MODEL_SDC_COPY)

# routed tree and extracted wires
set_propagated_clock [all_clocks]
read_spef $::env(MODEL_SPEF)
write_timing_model -library_name $::env(MODEL_LIBRARY) $::env(MODEL_OUT)
