# The flow leaves scan_en free, so that the shift paths get their hold repair
# along with the mission paths. Its setup to the scan and test enables is
# judged by the shift mode at sign-off, at 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# At the top, scan data into the partitions crosses the die; its setup is
# judged in shift mode at 10 ns, and at the mission clock it only held the
# repair back on paths that never run at speed. The top's own scan outputs
# stay timed, because in mission mode each follows a mission register and
# keeps its port budget at sign-off. The partitions' scan outputs pass the
# top only while scan_en is high, so at sign-off they are constant in mission
# mode and timed in shift mode at 10 ns; with scan_en free here, their paths
# from the partitions' chain ends across the die had read up to 77 ps short
# of the mission port budget and drew the repair (run top-f-closeA).
if {$::env(DESIGN_NAME) eq "pre_top"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -through [get_pins {u_part*/scan_out[*]}]
}

# The partition's free registers sit ahead of its mean arrival by a buffer
# chain, and the estimate from placement reads that lead about 15 ps larger
# than the routed layout does. The flow therefore asks 10 ps more hold on
# dn_wake into root_enable, which sign-off otherwise passed by 0.2 ps at TT.
if {$::env(DESIGN_NAME) eq "pre_part"} {
  set_input_delay {*}[at_mean_arrival core_clk] -min -10 [get_ports dn_wake]
}

