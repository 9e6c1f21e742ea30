# Cell check damage

source flow/common.tcl

read_db $run_dir/place.odb
set db [ord::get_db]

# Swap every other logic cell to SLVT
set swapped 0
set count 0
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base] || [regexp {^(SDF|ICG|TAP)} $name]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [incr count] % 2 == 0 && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "cells-bad: swapped $swapped cells to SLVT"

# Take one flop in five off its clock gate
set clock_net [[[block] findBTerm clk] getNet]
set moved 0
set count 0
foreach inst [[block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [incr count] % 5 != 0} continue
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $clock_net
  incr moved
}
puts "cells-bad: moved $moved flops onto the clock port"

# Route one net on M7
set net [[[block] findBTerm scan_en] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[$db getTech] findLayer M7] ROUTED
$encoder addPoint [dbu 10] [dbu 10]
$encoder addPoint [dbu 20] [dbu 10]
$encoder end
puts "cells-bad: routed [$net getName] on M7"

write_db $run_dir/cells_bad.odb
