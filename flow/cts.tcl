# Clock tree

source flow/common.tcl

# Read the slow and fast views
read_repair_corners
read_db $run_dir/place.odb
read_constraints
set_wire_values
set_dont_use $design_dont_use
set_routing_layers -signal [join $design_signal_layers -] -clock [join $design_clock_layers -]
puts "stage input: $run_dir/place.odb"

# Time clock wires as M5
# The platform's clock estimate is 51 ohm/um, and the tree is routed on M4 to M6 at about 19.
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

# Buffer the ports
# Placement leaves the slice's ports bare, and sign-off wants a buffer at every port that switches.
if {!$repair_buffer_ports} {
  buffer_ports -inputs -outputs
}

# Build the tree
# The memories stay on the register tree as plain sinks. The tree builder places their clock pins within 10 ps of the
# registers' mean, so they are not taken off and hung back later.
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew
report_step "tree built"

# List the tree cells above a clock pin
proc cells_from_port {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    lappend cells [$inst getName]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return $cells
}

# Check that the root gates stay near the root
# Their branches then stop at one cell while the gate is off, which the idle-power target counts on.
foreach name $cts_root_gates {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "cts: no clock gate $name"
  }
  set cells [cells_from_port [$inst findITerm CLK]]
  report_step "$name: [llength $cells] tree cells from the clock port ([join $cells {, }])"
  if {[llength $cells] > $cts_root_gate_depth} {
    error "cts: $name hangs [llength $cells] cells below the clock port, more than $cts_root_gate_depth"
  }
}

# Repair the scan enable net
# Case analysis holds the scan enable constant in both modes, so its net has no slew and repairs skip it. It is
# repaired with the case lifted, and the constraints read next put the case back.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
report_step "scan enable repaired with [sta::max_slew_violation_count] slew violations left"

# Time port budgets against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_step "constraints read again with the tree built"

# Repair setup and hold
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin
report_step "setup repaired"
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
report_step "hold repaired"

# Legalize and check
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_timed_endpoints
check_supplies

# Write the summary
set summary {}
lappend summary [format "setup wns %.1f ps, tns %.1f ps (slow)" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
lappend summary [format "hold wns %.1f ps, tns %.1f ps (fast)" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
lappend summary {*}[clock_lines]

set buffers 0
set hold_buffers 0
foreach inst [[block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr buffers
  } elseif {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
lappend summary "clock buffers $buffers, hold buffers $hold_buffers"
lappend summary [format "limit violations: slew %d, capacitance %d, fanout %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
set out [open $run_dir/reports/cts_summary.txt w]
puts $out [join $summary \n]
close $out
puts [join $summary \n]
report_checks -path_delay max -corner slow -group_path_count $report_path_count -digits 1 > $run_dir/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $run_dir/reports/cts_hold.rpt

save_stage cts
