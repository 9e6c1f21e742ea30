# Damaged slice floorplan

source flow/common.tcl

read_db $run_dir/place.odb

# Turn the shadow bank outward
set shadow [lindex [find_blocks fakeram_256x128 $floorplan_shadow_pattern] 0]
$shadow setPlacementStatus PLACED
$shadow setOrient R0
$shadow setPlacementStatus FIRM
puts "turned [$shadow getName] to R0"

# Move an update pin inward
set bterm [[block] findBTerm upd_valid]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set x [$box xMin]
    set width [$box getDX]
    set height [$box getDY]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $height
$bpin setPlacementStatus FIRM
puts "moved upd_valid to the south edge"

# Cut the first chain
set net [[[block] findBTerm "$scan_in\[0\]"] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
set second_si ""
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set second_si $iterm
  }
}
$second_si disconnect
puts "cut chain 0 at [[$second_si getInst] getName]"

write_db $run_dir/bad.odb
