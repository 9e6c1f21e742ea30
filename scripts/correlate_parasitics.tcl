# Global-route estimates against extraction

source flow/common.tcl

# Name the inputs and outputs
proc required {name} {
  if {![info exists ::env($name)]} {
    error "correlate: $name is not set"
  }
  return $::env($name)
}
set database [required CORRELATE_DB]
set out_dir [required CORRELATE_DIR]
set resistance_values [expr {[info exists ::env(CORRELATE_RESISTANCE)] ? $::env(CORRELATE_RESISTANCE) \
  : $route_layer_resistance}]
set capacitance_values [expr {[info exists ::env(CORRELATE_CAPACITANCE)] ? $::env(CORRELATE_CAPACITANCE) \
  : $route_layer_capacitance}]
if {[lsort [dict keys $resistance_values]] ne [lsort [dict keys $capacitance_values]]} {
  error "correlate: the resistance and capacitance values name different layers"
}
if {![file readable $database]} {
  error "correlate: cannot read $database"
}
if {$level ne "cse_slice" && ![file readable [slice_abstract_dir]/cse_slice.slow.lib]} {
  error "correlate: cannot read the slice's views in [slice_abstract_dir]"
}
file mkdir $out_dir
foreach old [glob -nocomplain $out_dir/*.spef $out_dir/*.tsv $out_dir/*.txt] {
  file delete $old
}

# Read the routed database
read_repair_corners
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $design_dont_use
report_step "read $database"

# List the layers up to the design's top signal layer
set tech [[ord::get_db] getTech]
set layers {}
set top_routing_level [[$tech findLayer [lindex $design_signal_layers 1]] getRoutingLevel]
for {set routing_level 1} {$routing_level <= $top_routing_level} {incr routing_level} {
  lappend layers [[$tech findRoutingLayer $routing_level] getName]
}

# Stop on a database without global routes
set routed 0
set guided 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    incr routed
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$guided == 0} {
  error "correlate: $database holds no global-route guides"
}
report_step "$routed nets routed in detail, $guided with global-route guides"

# Set the values as the route stage does
# The platform's values come first. Those of the stage, or the ones given to try, are set over them.
proc set_platform_values {} {
  global cts_wire_layer
  set_wire_values
  set_wire_rc -clock -layer $cts_wire_layer
}

proc set_stage_values {} {
  global resistance_values capacitance_values
  set_platform_values
  foreach {layer resistance} $resistance_values {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [dict get $capacitance_values $layer]
  }
}

# Write the worst path of each endpoint at the slow corner
# The constraints are read again on each set of parasitics, because the port budgets follow the registers' mean
# clock arrival.
proc write_slacks {label} {
  global out_dir
  read_constraints
  set_propagated_clock [all_clocks]
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "correlate: no timed endpoint on the $label parasitics"
  }
  set out [open $out_dir/slack_$label.tsv w]
  puts $out "endpoint\tstartpoint\tgroup\tslack\tarrival\trequired"
  foreach end $ends {
    puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f" [get_full_name [$end pin]] [get_full_name [$end startpoint]] \
      [$end path_group_name] [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_arrival_time]] \
      [sta::time_sta_ui [$end required]]]
  }
  close $out
  set out [open $out_dir/clock_$label.txt w]
  puts $out [join [clock_lines] \n]
  close $out
  report_step [format "%-10s setup wns %6.1f ps on %d endpoints" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [llength $ends]]
}

proc keep_slow_spef {label} {
  global out_dir
  file delete $out_dir/${label}_fast.spef
  file rename -force $out_dir/${label}_slow.spef $out_dir/$label.spef
}

# Time the platform's values
set_platform_values
estimate_parasitics -global_routing -spef_file $out_dir/platform.spef
keep_slow_spef platform
write_slacks platform

# Time the stage's values
set_stage_values
estimate_parasitics -global_routing -spef_file $out_dir/stage.spef
keep_slow_spef stage
write_slacks stage
set out [open $out_dir/stage_values.txt w]
puts $out "resistance $resistance_values kohm/um, capacitance $capacitance_values fF/um"
close $out

# Measure the estimate's length on each layer
# With one layer at 1 kohm and 1 fF a micron and all else at 0, a net's estimated wire capacitance is its length on
# that layer. The last file takes the lengths that the estimate prices by set_wire_rc. The warnings about the zero
# values are kept out of the log.
proc clear_values {} {
  global layers
  foreach layer $layers {
    set_layer_rc -layer $layer -resistance 0 -capacitance 0
  }
  set_wire_rc -signal -resistance 0 -capacitance 0
  set_wire_rc -clock -resistance 0 -capacitance 0
}
foreach layer $layers {
  clear_values
  set_layer_rc -layer $layer -resistance 1 -capacitance 1
  with_output_to_variable zero_warnings {estimate_parasitics -global_routing -spef_file $out_dir/length_$layer.spef}
  keep_slow_spef length_$layer
}
clear_values
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock -resistance 1 -capacitance 1
with_output_to_variable zero_warnings {estimate_parasitics -global_routing -spef_file $out_dir/length_wire.spef}
keep_slow_spef length_wire
report_step "estimated lengths written for [join $layers {, }] and the set_wire_rc wires"

# Measure the detailed routes on each layer
set out [open $out_dir/routed_lengths.tsv w]
puts $out "net\ttype\tlengths"
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} continue
  set lengths {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      dict incr lengths [[[$shape getTechVia] getBottomLayer] getName]_via
    } else {
      dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
    }
  }
  puts $out "[$net getName]\t[$net getSigType]\t$lengths"
}
close $out
report_step "routed lengths written for $routed nets"

# Time the extracted wires
# Extraction comes last. Once it has read its rules, later estimates in the same session follow them and no longer
# show what the route stage sees.
set_platform_values
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/extracted.spef
write_slacks extracted
report_step "correlation written to $out_dir"
