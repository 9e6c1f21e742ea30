# Slice constraints, functional mode, 1.2 GHz grade

# The 1.125 GHz grade keeps its released constraints. These differ from them only in the core period and in the
# budgets that follow from it, derived in doc/plan.rst (section "1.2 GHz grade").
set core_period 833.33
# The top's update inputs take 417.25 ps outside and its strip buffer 25 ps more. The slices' clocks may reach their
# registers up to 10 ps ahead of the top's at the slow corner, which the update inputs also give up. The top's
# upd*_ready budget is 375 ps, and the strip takes 20 ps of what is left.
set update_input_budget 452.25
set update_ready_budget 395

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Hold scan_en low so the clock gates follow their enables and the scan flops take functional data.
set_case_analysis 0 [get_ports scan_en]

# OCV derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Give the SRAM macros 10% because they have a typical view only.
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Update port, straight from the top's pins
set update_inputs [get_ports {upd_valid upd_index[*] upd_bytes[*] upd_packets[*]}]
set_input_delay {*}$outside -max $update_input_budget $update_inputs
# Keep 20 ps of hold inside the slice on the update inputs. The top's strip buffer drives them from its own
# port, and at the fast corner the slice's registers see the clock up to 10.4 ps after the top's registers.
set_input_delay {*}$outside -min -20 $update_inputs
set_output_delay {*}$outside -max $update_ready_budget [get_ports upd_ready]
set_output_delay {*}$outside -min 0 [get_ports upd_ready]

# Spine registers beside the slice
set spine_inputs [get_ports {rst_n snap_start cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] drain_ready}]
set_input_delay {*}$outside -max 250 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set spine_outputs [get_ports {snap_done sweep_busy cfg_rvalid cfg_rdata[*] drain_valid drain_data[*] drain_last}]
set_output_delay {*}$outside -max 250 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan chains
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The chains carry nothing while scan_en is low, so their shift budget is checked in shift mode only. Hold stays
# checked, because a scan flop samples its scan input on every edge. Until the chains are stitched after placement the
# scan inputs drive nothing, and the exception is left out.
if {[llength [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only]] > 0} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
