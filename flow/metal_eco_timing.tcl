# Timing of the ECO's start and result

source flow/common.tcl

# Read the three corners
set database $::env(DATABASE)
set label $::env(TIMING_LABEL)
read_repair_corners {slow typical fast}
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
puts "stage input: $database"
source $::env(ECO_PATCH)

# Time the extracted layout
# The constraints are read again on the extracted wires, because the port budgets refer to the register nearest the
# mean clock arrival.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints
set_propagated_clock [all_clocks]

# Sum each corner
set lines {}
foreach corner {slow typical fast} {
  set scene [sta::find_scene $corner]
  foreach check {max min} name {setup hold} {
    set worst_path [lindex [find_timing_paths -path_delay $check -scene $corner -group_path_count 1 -sort_by_slack] 0]
    set line [format "%-8s %-6s wns %8.1f tns %10.1f %s" $corner $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]] \
      [get_full_name [get_property $worst_path endpoint]]]
    report_step "$label $line"
    lappend lines $line
  }
}

# Time the paths through the patch
# The patch's own nets exist only in the result, where the worst path through their pins is given at every corner.
set pins {}
foreach net [get_nets -quiet ${eco_name}_*] {
  lappend pins {*}[get_pins -of_objects $net]
}
if {[llength $pins] > 0} {
  foreach corner {slow typical fast} {
    foreach check {max min} name {setup hold} {
      set slack Inf
      set endpoint ""
      foreach end [find_timing_paths -through $pins -path_delay $check -scene $corner -group_path_count 1] {
        if {[get_property $end slack] < $slack} {
          set slack [get_property $end slack]
          set endpoint [get_full_name [get_property $end endpoint]]
        }
      }
      if {![string is double -strict $slack] || $slack == Inf} {
        error "metal_eco_timing: no $name path through the patch at the $corner corner"
      }
      set line [format "%-8s %-6s patch %8.1f %s" $corner $name $slack $endpoint]
      report_step "$label $line"
      lappend lines $line
    }
  }
}
set out [open $run_dir/reports/${eco_name}_timing_$label.txt w]
puts $out "# $database"
puts $out [join $lines \n]
close $out

# Write the table of the start and the result
if {[info exists ::env(TIMING_START)]} {
  set in [open $::env(TIMING_START)]
  set start_text [read $in]
  close $in
  regexp {^# (\S+)} $start_text -> start_database
  set rows [list [format "%-8s %-6s %10s %10s %10s %10s %10s" corner check "start wns" "start tns" "$eco_name wns" \
    "$eco_name tns" change]]
  set worst Inf
  set endpoints {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+(\S+)\s+wns\s+(\S+)\s+tns\s+(\S+)\s+(\S+)} $line -> corner check wns tns endpoint]} continue
    if {![regexp -line "^$corner\\s+$check\\s+wns\\s+(\\S+)\\s+tns\\s+(\\S+)\\s+(\\S+)" $start_text -> start_wns start_tns \
        start_endpoint]} {
      error "metal_eco_timing: $::env(TIMING_START) gives no $check slack at the $corner corner"
    }
    lappend rows [format "%-8s %-6s %10.1f %10.1f %10.1f %10.1f %+10.1f" $corner $check $start_wns $start_tns $wns $tns \
      [expr {$wns - $start_wns}]]
    lappend endpoints [format "%-8s %-6s %s" $corner $check \
      [expr {$endpoint eq $start_endpoint ? $endpoint : "$start_endpoint, now $endpoint"}]]
    set worst [expr {min($worst, $wns)}]
  }
  lappend rows "" [format "%-8s %-6s %s" corner check "endpoint of the worst path"] {*}$endpoints
  lappend rows "" [format "%-8s %-6s %10s %s" corner check "patch" "endpoint of the worst path through the patch"]
  foreach line $lines {
    if {[regexp {^(\S+)\s+(\S+)\s+patch\s+(\S+)\s+(\S+)} $line -> corner check slack endpoint]} {
      lappend rows [format "%-8s %-6s %10.1f %s" $corner $check $slack $endpoint]
    }
  }
  lappend rows "" [format "summary: worst slack of %s %.1f ps over every corner and check, %s" $eco_name $worst \
    [expr {$worst < 0 ? "a miss" : "met"}]]
  set out [open $::env(TIMING_REPORT) w]
  puts $out "# Worst and total negative slack in ps at every corner on extracted wires, start [file tail $start_database],\
    $eco_name [file tail $database]"
  puts $out [join $rows \n]
  close $out
  puts [join $rows \n]
}
