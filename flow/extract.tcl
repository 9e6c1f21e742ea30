# Netlist and parasitics of the final layout

source flow/common.tcl

open_stage final slow 0

# Write the netlist without taps and fill
# The taps and fill cells carry no logic, and the netlist checks and flat timing read this file.
# The fill cells have no timing view, so their masters are found in the physical libraries.
set empty_masters [list $tap_master]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $route_fill_cells {
      if {[string match $pattern [$master getName]]} {
        lappend empty_masters [$master getName]
      }
    }
  }
}
write_verilog -remove_cells [lsort -unique $empty_masters] $run_dir/final.v
report_step "wrote $run_dir/final.v"

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/final.spef
report_step "wrote $run_dir/final.spef"
