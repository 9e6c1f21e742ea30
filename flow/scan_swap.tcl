# Scan flop swap

source flow/common.tcl

# Open without constraints
# Exceptions on a replaced flop would be dropped with warnings.
open_stage spares slow 0

set db [ord::get_db]
set enable_net [[[block] findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
  error "scan_swap: port $scan_enable has no net"
}

# Pick the scan twin
proc scan_twin {name} {
  if {[regexp {^DFF([HL])Q(N?)x(\d+)_(ASAP7_75t_\w+)$} $name -> edge inverted drive suffix]} {
    return [list SDF${edge}x${drive}_$suffix [expr {$inverted eq ""}]]
  }
  return {}
}

set swapped 0
set inverted 0
set spares 0
set kept {}
foreach inst [[block] getInsts] {
  if {[spare_cell $inst]} {
    incr spares
    continue
  }
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  lassign $twin twin_name needs_inverter
  set twin_master [$db findMaster $twin_name]
  if {$twin_master eq "NULL"} {
    error "scan_swap: no master $twin_name for [$inst getName]"
  }

  # Replace the flop by its twin
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] $twin_master $name]

  # Connect clock, data and output
  # SDFH has QN only, so a flop with Q gets an inverter on D.
  [$flop findITerm CLK] connect [dict get $nets CLK]
  set output_net [expr {[dict exists $nets QN] ? [dict get $nets QN] : [dict get $nets Q]}]
  [$flop findITerm QN] connect $output_net
  if {$needs_inverter} {
    set inverter_master [$db findMaster [regsub {^SDF[HL]x\d+} $twin_name INVx1]]
    set inverter [odb::dbInst_create [block] $inverter_master ${name}_scan_inv]
    set inverted_net [odb::dbNet_create [block] ${name}_scan_d]
    [$inverter findITerm A] connect [dict get $nets D]
    [$inverter findITerm Y] connect $inverted_net
    [$flop findITerm D] connect $inverted_net
    incr inverted
  } else {
    [$flop findITerm D] connect [dict get $nets D]
  }

  # Connect scan enable and input
  # SI loops back to the flop's own output until the chains are stitched, which keeps every endpoint timed.
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm SI] connect $output_net
  incr swapped
}
global_connect

# Report the swap
report_step "swapped $swapped flops to scan flops, $inverted of them with an inverter on D"
report_step "left $spares spare cells out"
dict for {master count} $kept {
  report_step "left $count $master out of scan"
}

save_stage scan_swap
