# Four-slice top constraints, functional mode

# Core clock
create_clock -name clk -period 888.89 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Export clock
create_clock -name clk_export -period 1000 [get_ports clk_export]
set_clock_uncertainty -setup 30 [get_clocks clk_export]
set_clock_uncertainty -hold 8 [get_clocks clk_export]

# Mode
# Hold scan_en low so the clock gates follow their enables and the scan flops take functional data.
set_case_analysis 0 [get_ports scan_en]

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

# Update ports, straight through to the slices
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

# The chains carry nothing while scan_en is low, so their shift budget is checked in shift mode only. Hold stays
# checked, because a scan flop samples its scan input on every edge. Until the chains are stitched after placement the
# scan inputs drive nothing, and the exception is left out.
if {[llength [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only]] > 0} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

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
# rst_n and rst_export_n are asynchronous and reach only their two-stage synchronizers. Each arrives at its own clock's
# edge and is bounded to one period of that clock instead of a budget, and its hold check is dropped.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n] -to $core_first_stages
set_false_path -hold -from [get_ports rst_n] -to $core_first_stages
set_input_delay 0 -clock clk_export [get_ports rst_export_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_export_n] -to $export_first_stages
set_false_path -hold -from [get_ports rst_export_n] -to $export_first_stages

# Clock crossings
# Every signal between the clocks other than the FIFO storage enters a synchronizer: the FIFO's Gray pointers and
# flush handshake, and each side's reset. The bound of one period of the faster clock keeps the bits of a pointer
# within one sampling edge of each other, and hold is dropped because the clocks are asynchronous.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to $export_first_stages
set_false_path -hold -from [get_clocks clk] -to $export_first_stages
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_export] -to $core_first_stages
set_false_path -hold -from [get_clocks clk_export] -to $core_first_stages

# The export side takes an entry no earlier than two export cycles after its write, because the write pointer that
# announces it passes a two-stage synchronizer. A bound of one core period on the storage keeps the word settled well
# before that.
set fifo_storage [get_cells -hierarchical *u_export_fifo.g_entry*word_q*]
set_max_delay 888 -ignore_clock_latency -from $fifo_storage -to [get_clocks clk_export]
set_false_path -hold -from $fifo_storage -to [get_clocks clk_export]
