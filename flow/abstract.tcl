# Slice abstract for the top

source flow/common.tcl

# Take one corner per session
# With several corners loaded, every view gets the slow clock-to-output.
set corner $::env(CORNER)
set abstract_dir $run_dir/abstract
file mkdir $abstract_dir

read_timing_views $corner
read_db $run_dir/place.odb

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
read_sdc $views_sdc
set_wire_values
estimate_parasitics -placement

# Write the views
write_timing_model -library_name cse_slice_$corner $abstract_dir/cse_slice.$corner.lib
report_step "wrote $abstract_dir/cse_slice.$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/cse_slice.lef
  report_step "wrote $abstract_dir/cse_slice.lef"
}
