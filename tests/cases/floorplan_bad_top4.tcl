# Damaged four-slice top floorplan

source flow/common.tcl

read_db $run_dir/place.odb

# Move every slice 0.432 um west, to an origin of 8.64 um
foreach inst [find_blocks cse_slice] {
  lassign [$inst getOrigin] x y
  $inst setPlacementStatus PLACED
  $inst setOrigin [expr {$x - [dbu 0.432]}] $y
  $inst setPlacementStatus FIRM
  puts "moved [$inst getName] to x = [format %.3f [microns [expr {$x - [dbu 0.432]}]]] um"
}

# Move a west pin one track north
set bterm [[block] findBTerm clk]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set box_coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbBPin_destroy $bpin
}
lassign $box_coordinates x1 y1 x2 y2
set step [dbu 0.192]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x1 [expr {$y1 + $step}] $x2 [expr {$y2 + $step}]
$bpin setPlacementStatus FIRM
puts "moved clk 0.192 um north"

write_db $run_dir/bad.odb
