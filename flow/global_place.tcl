# Global placement

source flow/common.tcl

open_stage scan_swap

# Set the routing layers
set_routing_layers -signal [join $design_signal_layers -] -clock [join $design_clock_layers -]

# Place the cells
global_placement -timing_driven -density $place_density
report_step "global placement done"

# Check blocks and endpoints
check_blocks
check_timed_endpoints

save_stage global_place
