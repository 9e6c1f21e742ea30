# Layout picture

set level $::env(LEVEL)
set revision $::env(REVISION)
set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/$level-$revision"}]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# Read the views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $lef_dir/$master.lef
}
if {$level ne "cse_slice"} {
  set abstract [expr {[info exists ::env(SLICE_ABSTRACT)] ? $::env(SLICE_ABSTRACT) : "build/cse_slice-$revision/abstract"}]
  read_lef $abstract/cse_slice.lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_def $run_dir/$stage.def

# Draw the layout
# Cells smaller than about a pixel are left out of the picture, which sets the resolution.
source flow/$level.cfg.tcl
if {[info exists ::env(GRADE)] && $::env(GRADE) ne "1125"} {
  source flow/${level}_$::env(GRADE).cfg.tcl
}
save_image -resolution $report_picture_resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} $::env(PICTURE)
puts "picture: $::env(PICTURE)"
