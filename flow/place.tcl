# Placement repair and detailed placement

source flow/common.tcl

open_stage scan_stitch
set_routing_layers -signal [join $design_signal_layers -] -clock [join $design_clock_layers -]
estimate_parasitics -placement

# Remove the keep-out blockages
# They steer global placement only, and repair may use those rows.
foreach blockage [[block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Buffer the ports
if {$repair_buffer_ports} {
  buffer_ports -inputs -outputs
}

# Repair design and setup
hold_spares
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
report_step "design repaired"
repair_timing -setup -setup_margin $repair_setup_margin
report_step "setup repaired"

# Legalize and check
detailed_placement
check_placement -verbose
report_step "placement legal"

# Check the endpoints
check_timed_endpoints

# Check the rails and supply pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supplies

release_spares

# Write the netlist for equivalence
write_verilog -remove_cells [list $tap_master] $run_dir/place.v
save_stage place
