# The flow leaves scan_en free, so that the shift paths get their hold repair
# along with the mission paths. Its setup to the scan and test enables is
# judged by the shift mode at sign-off, at 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
