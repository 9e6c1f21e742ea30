# Four-slice top constraints, scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Export clock at the shift rate
create_clock -name clk_export -period 10000 [get_ports clk_export]
set_clock_uncertainty -setup 30 [get_clocks clk_export]
set_clock_uncertainty -hold 8 [get_clocks clk_export]

# Mode
# Hold scan_en high so every clock gate is open and every chain shifts.
set_case_analysis 1 [get_ports scan_en]

# OCV derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set export_outside [at_mean_arrival clk_export]

# Update ports
# Functional ports keep their functional budgets, so their hold checks stay as in functional mode.
set update_inputs [get_ports {upd*_valid upd*_index[*] upd*_bytes[*] upd*_packets[*]}]
set_input_delay {*}$core_outside -max 445 $update_inputs
set_input_delay {*}$core_outside -min 0 $update_inputs
set_output_delay {*}$core_outside -max 400 [get_ports {upd*_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {upd*_ready}]

# Configuration packets
set config_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set_input_delay {*}$core_outside -max 360 $config_inputs
set_input_delay {*}$core_outside -min 0 $config_inputs
set config_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set_output_delay {*}$core_outside -max 360 $config_outputs
set_output_delay {*}$core_outside -min 0 $config_outputs

# Export stream
set_input_delay {*}$export_outside -max 450 [get_ports exp_ready]
set_input_delay {*}$export_outside -min 0 [get_ports exp_ready]
set export_outputs [get_ports {exp_valid exp_data[*] exp_first exp_last}]
set_output_delay {*}$export_outside -max 450 $export_outputs
set_output_delay {*}$export_outside -min 0 $export_outputs

# Scan chains
# Chains 0 to 18 run on clk and chain 19 on clk_export.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$export_outside -max 2000 [get_ports {scan_in[19]}]
set_input_delay {*}$export_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$export_outside -max 2000 [get_ports {scan_out[19]}]
set_output_delay {*}$export_outside -min 0 [get_ports {scan_out[19]}]

# Synchronizer first stages, by the clock that samples them
set first_stage_names [lmap pin [get_pins -hierarchical *meta_q*/D] {get_full_name $pin}]
set core_first_stages {}
foreach pin [all_registers -clock clk -data_pins] {
  if {[get_full_name $pin] in $first_stage_names} {
    lappend core_first_stages $pin
  }
}
set export_first_stages {}
foreach pin [all_registers -clock clk_export -data_pins] {
  if {[get_full_name $pin] in $first_stage_names} {
    lappend export_first_stages $pin
  }
}

# Reset inputs
# rst_n and rst_export_n are asynchronous and reach only their two-stage synchronizers. Each keeps its functional bound
# of one functional period, and its hold check is dropped.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n] -to $core_first_stages
set_false_path -hold -from [get_ports rst_n] -to $core_first_stages
set_input_delay 0 -clock clk_export [get_ports rst_export_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_export_n] -to $export_first_stages
set_false_path -hold -from [get_ports rst_export_n] -to $export_first_stages

# Clock crossings
# The clocks stay asynchronous in shift. The crossings keep their functional bounds, which are tighter than any
# shift period, and hold is dropped on them.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to $export_first_stages
set_false_path -hold -from [get_clocks clk] -to $export_first_stages
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_export] -to $core_first_stages
set_false_path -hold -from [get_clocks clk_export] -to $core_first_stages

# The FIFO storage is read across the clocks as in functional mode, so it keeps that bound.
set fifo_storage [get_cells -hierarchical *u_export_fifo.g_entry*word_q*]
set_max_delay 888 -ignore_clock_latency -from $fifo_storage -to [get_clocks clk_export]
set_false_path -hold -from $fifo_storage -to [get_clocks clk_export]
