# Taps and end caps

source flow/common.tcl

open_stage floorplan

# Cut rows and insert taps
lassign $floorplan_row_halo halo_x halo_y
tapcell -distance $taps_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $taps_row_min_width

# Count rows and taps
set taps 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
report_step "[llength [[block] getRows]] rows, $taps taps and end caps"

save_stage taps
