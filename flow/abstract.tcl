# Slice views for the top

source flow/common.tcl

# Take one corner per session
# With several corners loaded, every view gets the slow clock-to-output.
set corner $::env(CORNER)
set abstract_dir $run_dir/abstract
file mkdir $abstract_dir

read_timing_views $corner
read_db $run_dir/final.odb
puts "stage input: $run_dir/final.odb"

# Write the outline from the routed slice
# Extraction drops the patches that the router added, so the LEF is written first.
# Name the generator in place of the router's own header line, so that the committed copy in views/ is compared as
# written.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/cse_slice.lef
  set in [open $abstract_dir/cse_slice.lef]
  set text [read $in]
  close $in
  set lines [lmap line [split $text \n] {expr {[string match "# generated-by*" $line] ? [continue] : $line}}]
  set out [open $abstract_dir/cse_slice.lef w]
  puts $out "# Abstract of cse_slice, written by flow/abstract.tcl (make slice-abstract) from the routed slice"
  puts -nonewline $out [join $lines \n]
  close $out
  report_step "wrote $abstract_dir/cse_slice.lef"
}

# Drop set_driving_cell from the constraints
# The model would otherwise add the port driver's delay to every arc.
set in [open [sdc_file]]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set views_sdc $abstract_dir/views.sdc
set out [open $views_sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $out $line
  }
}
close $out

# Time the built tree on extracted wires
# The views then carry the slice's own insertion delay, which the top's tree balances against.
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
set_wire_values
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_step [format "%s corner: setup wns %.1f ps, hold wns %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the timing view
write_timing_model -library_name cse_slice_$corner $abstract_dir/cse_slice.$corner.lib
report_step "wrote $abstract_dir/cse_slice.$corner.lib"
