# gatesyn script; every input comes from the environment that tools.mk sets
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# slow corner libraries, standard cells first, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# cells: LVT base and SLVT; the RVT views are read only for the clock gate
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# design
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)

# Registers stay as written, so the rtl check of sign-off can pair them with
# the RTL, and no register may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# inferred gates beside the RTL's own, each for a word of 8 bits or more;
# registers that load from input ports keep their enable multiplexer, because
# a gate's enable must settle before the gate's early clock
set ungated {}
if {[info exists ::env(SYNTH_UNGATED)]} {
  set ungated $::env(SYNTH_UNGATED)
}
if {[llength $ungated] > 0} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -except $ungated
} else {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The share of the period that paths are built for (set_layout_estimate aim,
# 1 by default, which leaves the layout no margin). SYNTH_AIM sets it for a
# level whose layout reads its paths tens of ps apart from run to run.
if {[info exists ::env(SYNTH_AIM)] && $::env(SYNTH_AIM) ne ""} {
  set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]
}

# Port budgets count from the registers' mean clock arrival, so the estimate
# of the tree must not move ports against registers.
set_clock_latency 0 [all_clocks]
synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$::env(SYNTH_TOP).v
