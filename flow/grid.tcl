# Power grid

source flow/common.tcl

open_stage taps

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
foreach {layer strap} [list M5 $grid_m5 M6 $grid_m6] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level ne "cse_slice"} {

  # Add M7 straps
  add_pdn_stripe -grid core -layer M7 -width [dict get $grid_m7 width] -spacing [dict get $grid_m7 spacing] \
    -pitch [dict get $grid_m7 pitch] -offset [dict get $grid_m7 offset]

  # Space the M6 to M7 cuts 45 nm apart. The default via arrays leave 34 nm, which the rule deck rejects.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid_m6_m7_cut_pitch

  # Connect the slice pins
  define_pdn_grid -name slices -macro -cells cse_slice -voltage_domains CORE -halo 0
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $grid_m6_m7_cut_pitch
}

# Connect the memory pins
if {[llength [find_blocks fake*]] > 0} {
  define_pdn_grid -name memories -macro -cells {fake.*} -voltage_domains CORE -halo 0
  add_pdn_connect -grid memories -layers {M4 M5}
}

# Build the grid
pdngen

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
report_step "grid built and checked"

save_stage grid
