set_cmd_units -time ps -capacitance fF

# clocks, one source with rising edges aligned
create_clock -name core_clk -period 714 [get_ports core_clk]
create_clock -name cfg_clk -period 1428 [get_ports cfg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ocv
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mission mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

# board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# west: reference intake
set_input_delay {*}$outside -max 285 [get_ports {ref_valid ref_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ref_valid ref_data[*]}]
set_output_delay {*}$outside -max 285 [get_ports ref_ready]
set_output_delay {*}$outside -min 0 [get_ports ref_ready]

# west: order path
set_input_delay {*}$outside -max 357 [get_ports {ord_valid ord_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ord_valid ord_data[*]}]
set_output_delay {*}$outside -max 357 [get_ports ord_ready]
set_output_delay {*}$outside -min 0 [get_ports ord_ready]

# east: requeue
set_output_delay {*}$outside -max 320 [get_ports {rq_valid rq_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rq_valid rq_data[*]}]
set_input_delay {*}$outside -max 320 [get_ports rq_ready]
set_input_delay {*}$outside -min 0 [get_ports rq_ready]

# east: hazard query and answer
set_input_delay {*}$outside -max 250 [get_ports {hz_valid hz_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hz_valid hz_data[*]}]
set_output_delay {*}$outside -max 250 [get_ports hz_ready]
set_output_delay {*}$outside -min 0 [get_ports hz_ready]
set_output_delay {*}$outside -max 285 [get_ports {hz_ans_valid[*] hz_ans_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {hz_ans_valid[*] hz_ans_data[*]}]

# north: configuration slave
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$cfg_outside -max 715 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 715 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# south: scan; chain 39, the last of the top's own, holds the cfg_clk flops
set scan_inputs [get_ports scan_en]
foreach port [get_ports {scan_in[*]}] {
  if {[get_full_name $port] ne "scan_in\[39\]"} {
    lappend scan_inputs $port
  }
}
set scan_outputs {}
foreach port [get_ports {scan_out[*]}] {
  if {[get_full_name $port] ne "scan_out\[39\]"} {
    lappend scan_outputs $port
  }
}
set_input_delay {*}$outside -max 357 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 357 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_input_delay {*}$cfg_outside -max 357 [get_ports scan_in[39]]
set_input_delay {*}$cfg_outside -min 0 [get_ports scan_in[39]]
set_output_delay {*}$cfg_outside -max 357 [get_ports scan_out[39]]
set_output_delay {*}$cfg_outside -min 0 [get_ports scan_out[39]]
# In mission mode scan_en is held at 0, and the scan_in ports reach only scan
# flops' SI pins and partition scan_in pins behind AND gates opened by
# scan_en (make scan-port-paths), so no mission register takes their data.
# Their setup is judged in shift mode; the hold check stays.
set_false_path -setup -from [get_ports {scan_in[*]}]

# south: resets
# Both resets are asynchronous and reach only their two-flop synchronizers,
# so each is bounded to one core period from the pin, without clock latency.
set_max_delay 714 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# A synchronizer resolves whatever the reset does near the edge, so there is no hold check.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
