# Routing

source flow/common.tcl

# Read the slow and fast views
read_repair_corners
read_db $run_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $design_dont_use
puts "stage input: $run_dir/cts.odb"

# Set the layer values of the global-route estimates
foreach {layer resistance} $route_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [dict get $route_layer_capacitance $layer]
}
report_step "global-route layer values: resistance $route_layer_resistance kohm/um,\
  capacitance $route_layer_capacitance fF/um"

# Sum the timing
proc report_slack {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set line [format "%-14s setup wns %6.1f ps, tns %8.1f ps, hold wns %6.1f ps, tns %8.1f ps" \
    $label $setup $setup_total $hold $hold_total]
  report_step $line
  return $line
}
set summary {}

# Sum the overflow in a congestion report
# The router writes the report only where there is overflow, so a missing report counts as none. Each report is
# removed before the run that writes it.
proc report_overflow {label file} {
  set text ""
  if {[file exists $file]} {
    set in [open $file]
    set text [read $in]
    close $in
  }
  set edges [regexp -all -line {^violation type} $text]
  set tracks 0
  foreach {match count} [regexp -all -inline {congestion:(\d+)} $text] {
    incr tracks $count
  }
  set line [format "%-14s overflow %d tracks on %d gcell edges" $label $tracks $edges]
  report_step $line
  return $line
}

# Keep vias off the memory pins
# Where an M5 track lies over a memory's pin column, the router drops stacked vias onto pins 0.144 um apart and
# cannot close. An M5 blockage over each pin column makes it enter the pins on M4.
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [find_blocks fake*] {
  set half_width [dbu [expr {$route_pin_column_blockage / 2}]]
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  odb::dbObstruction_create [block] $m5 [expr {$edge - $half_width}] [$box yMin] [expr {$edge + $half_width}] [$box yMax]
}

# Route globally
set_routing_layers -signal [join $design_signal_layers -] -clock [join $design_clock_layers -]
set_global_routing_layer_adjustment [join $design_signal_layers -] $route_layer_adjustment
file delete $run_dir/reports/congestion.rpt $run_dir/reports/congestion_repaired.rpt
global_route -congestion_report_file $run_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
lappend summary [report_overflow "global route" $run_dir/reports/congestion.rpt]
lappend summary [report_slack "global route"]

# Repair on the global routes
# The scan enable is repaired with its case analysis lifted, as in the clock tree stage.
hold_spares
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
read_constraints
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $run_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
lappend summary [report_overflow "repaired" $run_dir/reports/congestion_repaired.rpt]
lappend summary [report_slack "repaired"]
check_placement -verbose
release_spares
write_db $run_dir/global_route.odb

# Stop short of detailed routing when setup is far off
# Detailed routing gains little, so a miss this large goes back to placement.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup < -$route_setup_limit} {
  error "route: setup misses by [format %.1f [expr {-$setup}]] ps on the global routes, more than $route_setup_limit ps"
}

# Check antennas on the global routes
# The kit's LEFs give no antenna rules and no diode cell, so there is nothing to repair and the check must stay at 0.
set antennas [check_antennas]
report_step "antenna violations on global routes: $antennas"
if {$antennas > 0} {
  error "route: $antennas antenna violations on the global routes"
}

# Route in detail
detailed_route -output_drc $run_dir/reports/route_drc.rpt -bottom_routing_layer [lindex $design_signal_layers 0] \
  -top_routing_layer [lindex $design_signal_layers 1] -verbose 1
set in [open $run_dir/reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $in]]
close $in
report_step "router violations: $violations"

# Stop on router violations
# The routed database is kept under another name, so that make does not take it for a finished stage.
if {$violations > 0} {
  write_db $run_dir/route_failed.odb
  error "route: $violations router violations left, see reports/route_drc.rpt and route_failed.odb"
}
save_stage route

# Time the extracted layout
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Read the constraints again on the extracted wires
# The port budgets refer to the register nearest the mean clock arrival, which is chosen when they are read.
read_constraints
set_propagated_clock [all_clocks]
lappend summary [report_slack "extracted"]
lappend summary {*}[clock_lines]
report_checks -path_delay max -corner slow -group_path_count $report_path_count -digits 1 \
  > $run_dir/reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $run_dir/reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $run_dir/reports/route_limits.rpt
report_clock_latency -corner slow -digits 1 > $run_dir/reports/route_clock.rpt
report_clock_latency -corner fast -digits 1 >> $run_dir/reports/route_clock.rpt
set limits [format "limit violations: slew %d, capacitance %d, fanout %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Count slew violations again with the scan enable switching
unset_case_analysis [get_ports $scan_enable]
lappend summary "$limits, slew with the scan enable switching [sta::max_slew_violation_count]"

# Write the summary
lappend summary "router violations $violations, antenna violations on global routes $antennas"
set out [open $run_dir/reports/route_summary.txt w]
puts $out [join $summary \n]
close $out
