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
