set_cmd_units -time ps -capacitance fF

# clock
create_clock -name core_clk -period 714 [get_ports core_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ocv
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the record macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# mission mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

# spine drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# Inputs register at the pin and outputs leave a register. The top takes 60%
# of the period (428 ps) for its column register, the spine wire and buffers
# and the skew across the hierarchy, and the partition keeps 286 ps for the
# pin buffer, the wire and setup or clock to output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set inputs [get_ports {dn_valid dn_op[*] dn_lane[*] dn_data[*] dn_wake up_ready core_rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 428 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max 428 $outputs
set_output_delay {*}$outside -min 0 $outputs
