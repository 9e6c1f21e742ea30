# Timing change on the routed layout

source flow/common.tcl

# Read the three corners
read_repair_corners {slow typical fast}
read_db $run_dir/route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $design_dont_use
set_routing_layers -signal [join $design_signal_layers -] -clock [join $design_clock_layers -]
puts "stage input: $run_dir/route.odb"

proc limit_line {label} {
  set line [format "%-10s limit violations: slew %d, capacitance %d, fanout %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  report_step $line
  return $line
}

# List the cells and their masters
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Time the routed layout
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints
set_propagated_clock [all_clocks]
set summary [corner_lines routed]
lappend summary [limit_line routed]
set before [cell_masters]

# Hold the routed cells in place
# Only new and resized cells then move in legalization.
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair on the extracted wires
# Each repair runs only where its check misses, because the hold repair otherwise pads ends that already meet the
# margin.
hold_spares
global_route -start_incremental
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
if {$limit_violations > 0} {
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}

# Take back hold buffers from paths that still miss setup
# Hold repair pads ends that meet hold narrowly, and on a port path a chain of those buffers can cost the path its
# setup. One buffer at a time is removed from each missing path where the hold slack through it at the fast corner
# exceeds the removal limit, which is more than a buffer's delay there, and the path is timed again.
set removed_buffers {}
for {set round 0} {$round < $eco_takeback_rounds} {incr round} {
  set candidate ""
  foreach path_end [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 50 \
      -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set inst [$pin instance]
      if {$inst eq "NULL" || ![regexp {^hold[0-9]+$} [get_full_name $inst]]} continue
      if {[get_property $pin direction] ne "output"} continue
      set hold_slack [get_property $pin slack_min]
      if {$hold_slack ne "INF" && $hold_slack > $eco_takeback_hold_limit} {
        set candidate [get_full_name $inst]
        break
      }
    }
    if {$candidate ne ""} break
  }
  if {$candidate eq ""} break
  set buffer [[block] findInst $candidate]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set kept_net [$iterm getNet]
    }
  }
  remove_buffers [list $candidate]
  lappend removed_buffers $candidate
  if {[$kept_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$kept_net getWire]
  }
}
report_step "took back [llength $removed_buffers] hold buffers from paths that miss setup"
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
detailed_placement
foreach inst $locked {
  if {[catch {$inst getPlacementStatus} status]} continue
  if {$status eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
release_spares

# List the changes
set after [cell_masters]
set changes {}
set touched {}
dict for {name master} $after {
  if {![dict exists $before $name]} {
    set inst [[block] findInst $name]
    lappend changes [format "added   %-32s %-24s at %.3f %.3f" $name $master \
      {*}[lmap value [$inst getLocation] {microns $value}]]
    lappend touched $inst
  } elseif {[dict get $before $name] ne $master} {
    lappend changes [format "resized %-32s %-24s from %s" $name $master [dict get $before $name]]
    lappend touched [[block] findInst $name]
  }
}
dict for {name master} $before {
  if {![dict exists $after $name]} {
    lappend changes [format "removed %-32s %s" $name $master]
  }
}
set out [open $run_dir/reports/eco_changes.txt w]
puts $out [join $changes \n]
close $out
report_step "[llength $changes] cell changes, listed in reports/eco_changes.txt"

# Find nets that repair left without wires
# Repair can swap the inputs of a gate, which changes no master but takes the wires off the nets it touched.
set unrouted {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend unrouted $net
}
report_step "[llength $unrouted] nets without wires after repair"

# Route the changed nets again
# The wires of every net on a new or resized cell are taken off, so that the router rebuilds them from the new
# pins. Without changes the routed layout stays as it is.
if {[llength $changes] > 0 || [llength $unrouted] > 0} {
  set nets $unrouted
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  report_step "[llength $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $run_dir/reports/congestion_eco.rpt
  detailed_route -output_drc $run_dir/reports/eco_drc.rpt -bottom_routing_layer [lindex $design_signal_layers 0] \
    -top_routing_layer [lindex $design_signal_layers 1] -verbose 1
  set in [open $run_dir/reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $in]]
  close $in
} else {
  global_route -end_incremental
  set violations 0
}
report_step "router violations: $violations"
if {$violations > 0} {
  write_db $run_dir/eco_failed.odb
  error "eco: $violations router violations left, see reports/eco_drc.rpt and eco_failed.odb"
}
save_stage eco

# Fill the rows
filler_placement $route_fill_cells
check_placement -verbose
global_connect
check_supplies
set antennas [check_antennas -report_file $run_dir/reports/antenna.rpt]
report_step "antenna violations: $antennas"
if {$antennas > 0} {
  error "eco: $antennas antenna violations"
}

# Time every corner on the extracted layout
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints
set_propagated_clock [all_clocks]
lappend summary {*}[corner_lines final]
lappend summary [limit_line final]
lappend summary "[llength $changes] cell changes, [llength $unrouted] nets routed again without a cell change, router\
  violations $violations, antenna violations $antennas"
report_checks -path_delay max -corner slow -group_path_count $report_path_count -digits 1 \
  > $run_dir/reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $run_dir/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $run_dir/reports/eco_limits.rpt
set out [open $run_dir/reports/eco_summary.txt w]
puts $out [join $summary \n]
close $out
puts [join $summary \n]
