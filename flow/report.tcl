# Timing report at placement

source flow/common.tcl

open_stage place
set_routing_layers -signal [join $design_signal_layers -] -clock [join $design_clock_layers -]
estimate_parasitics -placement

# Write the full reports
report_checks -path_delay max -group_path_count $report_path_count -fields {slew cap input_pins fanout} \
  -digits 1 > $run_dir/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $run_dir/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $run_dir/reports/place_limits.rpt

# Sum the cell area
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *SPACER [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# Summarize the slack
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set lines {}
lappend lines "level $level-$revision"
lappend lines [format "cells %d, cell area %.1f um2, core %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cells $cell_area $core_area $macro_area $utilization]
lappend lines [format "setup wns %.1f ps, tns %.1f ps" $wns $tns]
lappend lines [format "hold wns %.1f ps, clocks ideal" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
lappend lines [format "limit violations: slew %d, capacitance %d, fanout %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# List the worst paths
set paths {}
lappend paths [format "%8s %6s  %-64s %s" slack_ps cells startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set stages {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    dict set stages [get_full_name [get_property $pin instance]] 1
  }
  set depth [expr {max(0, [dict size $stages] - 2)}]
  lappend paths [format "%8.1f %6d  %-64s %s" [get_property $path slack] $depth $start $end]
}

# Write the summaries
set out [open $run_dir/reports/place_summary.txt w]
puts $out [join $lines \n]
close $out
set out [open $run_dir/reports/place_paths.txt w]
puts $out [join $paths \n]
close $out
puts [join $lines \n]
puts [join [lrange $paths 0 10] \n]
