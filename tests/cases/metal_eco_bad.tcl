# Metal ECO checks on a damaged layout

# Pick two fill cells and a buffer outside the spares
set fills {}
set buffer ""
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER_ASAP7_75t_* $master] && [llength $fills] < 2} {
    lappend fills $inst
  }
  if {$buffer eq "" && $master eq "BUFx2_ASAP7_75t_R" && ![string match spare_* [$inst getName]]} {
    set buffer $inst
  }
}
if {[llength $fills] < 2 || $buffer eq ""} {
  error "metal-eco-bad: the layout lacks the fill cells or the buffer to damage"
}
lassign $fills moved removed

# Move one fill cell by a site
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 54}] $y
puts "metal-eco-bad: moved [$moved getName] by one site"

# Resize a buffer
$buffer swapMaster [[ord::get_db] findMaster BUFx3_ASAP7_75t_R]
puts "metal-eco-bad: resized [$buffer getName] to BUFx3_ASAP7_75t_R"

# Remove a fill cell and add one
set master [$removed getMaster]
lassign [$removed getLocation] x y
set orient [$removed getOrient]
puts "metal-eco-bad: removed [$removed getName]"
odb::dbInst_destroy $removed
set added [odb::dbInst_create [block] $master metal_eco_bad_fill]
$added setOrient $orient
$added setLocation $x $y
$added setPlacementStatus PLACED
puts "metal-eco-bad: added [$added getName] in its place"

# Put the first moved load back on its old net
lassign [lindex $moves 0] from to iterm net
$iterm disconnect
$iterm connect $net
puts "metal-eco-bad: put [pin_name $iterm] back on [$net getName]"

# Take the wires off a clock net outside the patch
set clock_net ""
foreach net [[block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && ![dict exists $eco_nets [$net getName]]} {
    set clock_net $net
    break
  }
}
if {$clock_net eq ""} {
  error "metal-eco-bad: the layout has no routed clock net"
}
odb::dbWire_destroy [$clock_net getWire]
puts "metal-eco-bad: took the wires off the clock net [$clock_net getName]"
