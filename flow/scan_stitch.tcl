# Scan stitching

source flow/common.tcl

open_stage global_place

# Locate a flop from the pin edge
proc edge_coordinates {inst} {
  global scan_pin_edge
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [expr {$scan_pin_edge eq "west" ? [list $y $x] : [list $x $y]}]
}

# Order flops in serpentine bands
proc snake {flops outward} {
  global scan_band_height
  set keyed {}
  foreach inst $flops {
    lassign [edge_coordinates $inst] along away
    set band [expr {int(floor($away / $scan_band_height))}]
    if {!$outward} {
      set band [expr {-$band}]
    }
    set turn [expr {($band % 2) ? -$along : $along}]
    lappend keyed [list $band $turn $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Collect scan flops by clock
set chained {}
set chain_report {}
foreach {clock_name ports} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [[block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]] || [spare_cell $inst]} continue
    if {[dict exists $chained [$inst getName]]} {
      error "scan_stitch: [$inst getName] is clocked by [dict get $chained [$inst getName]] and $clock_name"
    }
    dict set chained [$inst getName] $clock_name
    lappend flops $inst
  }
  report_step "$clock_name: [llength $flops] scan flops for [llength $ports] chains"

  # Cut equal strips, one per chain
  set sorted [lmap entry [lsort -real -index 0 [lmap inst $flops {list [lindex [edge_coordinates $inst] 0] $inst}]] {lindex $entry 1}]
  set count [llength $ports]
  set total [llength $sorted]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $sorted $first $last]

    # Go out and back in the strip
    # Both chain ends then lie near the scan pins.
    set half [expr {[llength $strip] / 2}]
    set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] 1] [snake [lrange $strip $half end] 0]]

    # Put falling-edge flops first
    set falling {}
    set rising {}
    foreach inst $order {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set order [concat $falling $rising]

    # Keep synchronizer first stages off the chain end
    # A scan output there would carry metastable values.
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![string match $scan_sync_first_stage [[lindex $order $index] getName]]} break
    }
    if {$index < 0} {
      error "scan_stitch: chain [lindex $ports $chain] holds only synchronizer first stages"
    }
    if {$index != $end} {
      set keeper [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $keeper]]
    }

    # Stitch the chain
    set port [lindex $ports $chain]
    set in_net [[[block] findBTerm "$scan_in\[$port\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $in_net
      set in_net [[$inst findITerm QN] getNet]
    }
    set out_bterm [[block] findBTerm "$scan_out\[$port\]"]
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $in_net
    remove_dangling $old_net

    lappend chain_report [format "%-4s %-12s %6d  %s -> %s" $port $clock_name [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

# Report the chains
# Spare flops stay off the chains. Their clock is tied, so they are on no chain clock.
set unchained 0
set spares 0
foreach inst [[block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $chained [$inst getName]]} continue
  if {[spare_cell $inst]} {
    incr spares
  } else {
    incr unchained
  }
}
report_step "$spares spare flops left off the chains"
set report [open $run_dir/reports/scan_chains.txt w]
puts $report "chain clock        flops  first -> last"
puts $report [join $chain_report \n]
close $report
puts [join $chain_report \n]
if {$unchained > 0} {
  error "scan_stitch: $unchained scan flops are on no chain clock"
}

# Check the endpoints
check_timed_endpoints

save_stage scan_stitch
