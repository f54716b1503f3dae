# The flow leaves scan_en free, so that the shift paths get their hold repair
# along with the mission paths. Its setup to the scan and test enables is
# judged by the shift mode at sign-off, at 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# At the top, scan data into the partitions and out to the ports crosses the
# die; its setup is judged in shift mode at 10 ns, and at the mission clock it
# only held the repair back on paths that never run at speed.
if {$::env(DESIGN_NAME) eq "pre_top"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
