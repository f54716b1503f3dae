# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and straps up to M7 as in the partitions; the partitions block
# M1 to M7, so these straps stop at their outlines.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own cut pitch breaks the V6 spacing rule of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# M8 and M9 mesh over the whole die, denser than the platform's
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.0
add_pdn_connect -grid core -layers {M7 M8}

# the default vias between M8 and M9 break the GDS wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the mesh lands on each partition's M7 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pre_part
add_pdn_connect -grid partitions -layers {M7 M8}
