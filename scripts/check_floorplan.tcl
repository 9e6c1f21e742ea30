# Floorplan and scan check

source flow/common.tcl

# Open the placed design
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$run_dir/place.odb"}]
read_timing_views slow
read_db $database
read_sdc [sdc_file]
puts "checking $database against flow/$level.cfg.tcl"

# Count and print each item
# An item that the level's check_open lists is printed OPEN with its reason when it misses, and fails when it
# passes, so that a listed miss can neither hide another nor outlive its cause.
set passed 0
set failed 0
set open 0
if {![info exists check_open]} {
  set check_open {}
}
if {[info exists ::env(CHECK_OPEN)]} {
  set check_open [dict merge $check_open $::env(CHECK_OPEN)]
}

proc result {ok item detail} {
  global passed failed open check_open
  set listed [dict exists $check_open $item]
  if {$ok && !$listed} {
    incr passed
    puts "PASS $item: $detail"
  } elseif {$ok} {
    incr failed
    puts "FAIL $item: $detail, but it is listed open"
  } elseif {$listed} {
    incr open
    puts "OPEN $item: $detail; [dict get $check_open $item]"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Measure the overlap of two boxes
proc overlap_area {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {($dx > 0 && $dy > 0) ? $dx * $dy : 0.0}]
}

lassign [box_microns [[block] getDieArea]] die_lx die_ly die_ux die_uy
set core [box_microns [[block] getCoreArea]]
set blocks [find_blocks *]

# Check utilization
# Cells, taps and ties count, fill and decap do not, over the core less the blocks.
set cell_area 0.0
set block_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set block_area [expr {$block_area + $area}]
  } elseif {![regexp {SPACER|DECAP|FILL} "[$master getType] [$master getName]"]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core core_lx core_ly core_ux core_uy
set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $block_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
if {[dict exists $check_utilization $revision]} {
  set target [dict get $check_utilization $revision]
  result [expr {abs($utilization - $target) <= $check_utilization_tolerance}] utilization \
    [format "%.1f%% (target %s%% within %s points; cells %.1f um2 over %.1f um2)" \
      $utilization $target $check_utilization_tolerance $cell_area $free_area]
} else {
  result 1 utilization [format "%.1f%% (no target at this level)" $utilization]
}

# Find a block's pin edge
proc pin_edge {inst} {
  set x1 1e9
  set y1 1e9
  set x2 -1e9
  set y2 -1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [box_microns [$iterm getBBox]] px1 py1 px2 py2
    set x1 [expr {min($x1, $px1)}]
    set y1 [expr {min($y1, $py1)}]
    set x2 [expr {max($x2, $px2)}]
    set y2 [expr {max($y2, $py2)}]
  }
  lassign [box_microns [$inst getBBox]] lx ly ux uy
  set span [list $x1 $y1 $x2 $y2]
  if {$x2 - $x1 < $y2 - $y1} {
    return [list [expr {abs($x1 - $lx) < abs($ux - $x2) ? "west" : "east"}] $span]
  }
  return [list [expr {abs($y1 - $ly) < abs($uy - $y2) ? "south" : "north"}] $span]
}

# Check the memories
set buffer_master [[ord::get_db] findMaster $check_hold_buffer]
set buffer_area [expr {[microns [$buffer_master getWidth]] * [microns [$buffer_master getHeight]]}]
set rows {}
foreach row [[block] getRows] {
  lappend rows [box_microns [$row getBBox]]
}
set center_x [expr {($die_lx + $die_ux) / 2}]
foreach inst [find_blocks $check_keepout_masters] {
  set name [$inst getName]
  lassign [pin_edge $inst] edge span
  lassign [box_microns [$inst getBBox]] lx ly ux uy
  lassign $span sx1 sy1 sx2 sy2

  # Check the orientation
  set orientation [$inst getOrient]
  set inward [expr {($edge eq "east" && $ux <= $center_x + 1) || ($edge eq "west" && $lx >= $center_x - 1)}]
  result [expr {$inward && $orientation in {R0 MY MX R180}}] "orientation $name" \
    "$orientation, pins on the $edge edge"

  # Check the keep-out strip
  set depth [expr {[lindex $floorplan_row_halo 0] + $check_keepout}]
  if {$edge eq "east"} {
    set strip [list $ux $sy1 [expr {$ux + $depth}] $sy2]
    set rows_strip [list [expr {$ux + [lindex $floorplan_row_halo 0]}] $sy1 [expr {$ux + $depth}] $sy2]
  } else {
    set strip [list [expr {$lx - $depth}] $sy1 $lx $sy2]
    set rows_strip [list [expr {$lx - $depth}] $sy1 [expr {$lx - [lindex $floorplan_row_halo 0]}] $sy2]
  }
  set blocked 0.0
  foreach other $blocks {
    if {$other ne $inst} {
      set blocked [expr {$blocked + [overlap_area $strip [box_microns [$other getBBox]]]}]
    }
  }
  set row_area 0.0
  foreach row $rows {
    set row_area [expr {$row_area + [overlap_area $rows_strip $row]}]
  }
  lassign $rows_strip rx1 ry1 rx2 ry2
  set strip_area [expr {($rx2 - $rx1) * ($ry2 - $ry1)}]
  set covered [expr {$row_area / $strip_area}]
  result [expr {$blocked == 0.0 && $covered >= 0.95}] "keep-out $name" \
    [format "%.1f um in front of the %s edge, rows over %.0f%%, blocks over %.1f um2" \
      $check_keepout $edge [expr {100 * $covered}] $blocked]

  # Check room for hold buffers
  set inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isSpecial]} {
      set driven 1
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [regexp {^TIE} [[[$other getInst] getMaster] getName]]} {
          set driven 0
        }
      }
      incr inputs $driven
    }
  }
  set used 0.0
  foreach cell [[block] getInsts] {
    if {[[$cell getMaster] getType] ne "BLOCK"} {
      set used [expr {$used + [overlap_area $rows_strip [box_microns [$cell getBBox]]]}]
    }
  }
  set needed [expr {$inputs * $check_hold_buffers_per_pin * $buffer_area}]
  set room [expr {$row_area - $used}]
  result [expr {$room >= $needed}] "hold room $name" \
    [format "%.1f um2 free, %.1f um2 for %d buffers on %d inputs" $room $needed \
      [expr {$inputs * $check_hold_buffers_per_pin}] $inputs]
}

# Check pin sides
proc pin_side {bterm} {
  global die_lx die_ly die_ux die_uy
  set box [box_microns [$bterm getBBox]]
  lassign $box x1 y1 x2 y2
  if {abs($y2 - $die_uy) < 0.5} {return north}
  if {abs($y1 - $die_ly) < 0.5} {return south}
  if {abs($x1 - $die_lx) < 0.5} {return west}
  if {abs($x2 - $die_ux) < 0.5} {return east}
  return inside
}

set slice_bounds {}
set slice_columns [expr {[llength $blocks] / 2}]
foreach inst $blocks {
  if {[regexp {(\d+)\D*$} [$inst getName] -> index]} {
    dict set slice_bounds $index [box_microns [$inst getBBox]]
  }
}
set misplaced {}
set pins 0
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} continue
  incr pins
  set side [pin_side $bterm]
  if {$level eq "cse_slice"} {
    set outer 0
    foreach pattern $floorplan_outer_pins {
      if {[string match $pattern $name]} {
        set outer 1
      }
    }
    set wanted [expr {$outer ? "north" : "south"}]
    set ok [expr {$side eq $wanted}]
  } elseif {[regexp {^upd(\d)_} $name -> index]} {
    lassign [dict get $slice_bounds $index] lx ly ux uy
    lassign [box_microns [$bterm getBBox]] x1 y1 x2 y2
    set wanted [expr {$index < $slice_columns ? "north" : "south"}]
    set ok [expr {$side eq $wanted && $x1 >= $lx && $x2 <= $ux}]
  } else {
    set wanted west
    set ok [expr {$side eq $wanted}]
  }
  if {!$ok} {
    lappend misplaced "$name ($side, wanted $wanted)"
  }
}
result [expr {[llength $misplaced] == 0}] "pin sides" \
  "[expr {$pins - [llength $misplaced]}] of $pins pins on their edge[expr {[llength $misplaced] ? ", first misplaced: [lrange $misplaced 0 4]" : ""}]"

# Check slice rows and channels
if {$level ne "cse_slice"} {
  set columns {}
  foreach inst $blocks {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lassign [box_microns [$inst getBBox]] lx ly ux uy
    set north [expr {$ly > ($die_ly + $die_uy) / 2}]
    set wanted [expr {$index < $slice_columns ? "R0" : "MX"}]
    result [expr {[$inst getOrient] eq $wanted && $north == ($index < $slice_columns)}] "orientation [$inst getName]" \
      "[$inst getOrient] in the [expr {$north ? "north" : "south"}] row"
    dict lappend columns [expr {$index % $slice_columns}] [list $lx $ly $ux $uy]
  }

  # Measure channels between neighbours
  set widest 0.0
  set crowded 0
  foreach row {0 1} {
    for {set column 1} {$column < $slice_columns} {incr column} {
      lassign [lindex [dict get $columns [expr {$column - 1}]] $row] west_lx west_ly west_ux west_uy
      lassign [lindex [dict get $columns $column] $row] east_lx east_ly east_ux east_uy
      set widest [expr {max($widest, $east_lx - $west_ux)}]
      set channel [list $west_ux [expr {max($west_ly, $east_ly)}] $east_lx [expr {min($west_uy, $east_uy)}]]
      foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK" && [overlap_area $channel [box_microns [$inst getBBox]]] > 0} {
          incr crowded
        }
      }
    }
  }
  result [expr {$widest <= $check_channel_max && $crowded == 0}] "channels" \
    [format "widest %.3f um (at most %.1f), %d cells inside" $widest $check_channel_max $crowded]
}

# Check the M5 straps against the update pins
# Each strap must keep its clearance from the top's update pins and from the slices' own, where the top's wires
# enter the slices. A strap over a pin leaves the pin no way in.
proc box_gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0.0, max($ax1, $bx1) - min($ax2, $bx2))}]
  set dy [expr {max(0.0, max($ay1, $by1) - min($ay2, $by2))}]
  return [expr {hypot($dx, $dy)}]
}

if {$level ne "cse_slice" && [info exists check_strap_clearance]} {
  set update_pins {}
  foreach bterm [[block] getBTerms] {
    if {[string match upd* [$bterm getName]]} {
      lappend update_pins [list [$bterm getName] [box_microns [$bterm getBBox]]]
    }
  }
  foreach inst $blocks {
    foreach iterm [$inst getITerms] {
      if {[string match upd_* [[$iterm getMTerm] getName]]} {
        lappend update_pins [list "[$inst getName]/[[$iterm getMTerm] getName]" [box_microns [$iterm getBBox]]]
      }
    }
  }
  set straps {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M5" && [$box getDY] > [$box getDX]} {
          lappend straps [list [$net getName] [box_microns $box]]
        }
      }
    }
  }
  set nearest Inf
  set nearest_pair ""
  foreach pin $update_pins {
    lassign $pin pin_name pin_box
    lassign $pin_box px1 py1 px2 py2
    foreach strap $straps {
      lassign $strap net_name strap_box
      lassign $strap_box sx1 sy1 sx2 sy2
      if {$sx1 - $px2 > $nearest || $px1 - $sx2 > $nearest} continue
      set gap [box_gap $pin_box $strap_box]
      if {$gap < $nearest} {
        set nearest $gap
        set nearest_pair [format "%s strap at x = %.3f to %.3f um and %s" $net_name $sx1 $sx2 $pin_name]
      }
    }
  }
  result [expr {[llength $update_pins] > 0 && [llength $straps] > 0 && $nearest >= $check_strap_clearance}] \
    "strap clearance" [format "%d M5 straps and %d update pins, nearest %.3f um (at least %.2f), %s" \
      [llength $straps] [llength $update_pins] $nearest $check_strap_clearance $nearest_pair]
}

# Check the west pins against a reference pin file
if {[info exists check_west_pins]} {
  set reference {}
  set in [open $check_west_pins]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name layer x1 y1 x2 y2]} {
      error "check: $check_west_pins has a line that is not a pin: $line"
    }
    dict set reference $name [list $layer $x1 $y1 $x2 $y2]
  }
  close $in
  set compared 0
  set moved {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [string match upd* $name]} continue
    incr compared
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] {*}[box_microns $box]]
      }
    }
    if {![dict exists $reference $name]} {
      lappend moved "$name (not in the reference)"
      continue
    }
    lassign [dict get $reference $name] layer x1 y1 x2 y2
    set ok [expr {[llength $boxes] == 1}]
    if {$ok} {
      lassign [lindex $boxes 0] box_layer bx1 by1 bx2 by2
      foreach a [list $bx1 $by1 $bx2 $by2] b [list $x1 $y1 $x2 $y2] {
        if {abs($a - $b) > 0.0005} {
          set ok 0
        }
      }
      set ok [expr {$ok && $box_layer eq $layer}]
    }
    if {!$ok} {
      lappend moved "$name ([join $boxes {, }], reference $layer $x1 $y1 $x2 $y2)"
    }
  }
  result [expr {$compared > 0 && [llength $moved] == 0}] "west pins" \
    "[expr {$compared - [llength $moved]}] of $compared west-edge pins where $check_west_pins has them[expr {[llength $moved] ? ", first moved: [lrange $moved 0 2]" : ""}]"
}

# Trace the scan chains
# Repair may buffer a chain, so the trace passes through buffers and inverters.
proc chain_sinks {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {$depth < 100 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[chain_sinks [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net name depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {return 1}
  }
  if {$depth >= 100} {return 0}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $name [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set clock_of {}
foreach {clock_name ports} $scan_chains {
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [[block] findInst [get_full_name $cell]]
    if {$inst ne "NULL"} {
      dict set clock_of [$inst getName] $clock_name
    }
  }
}
set on_chains 0
foreach {clock_name ports} $scan_chains {
  set lengths {}
  foreach port $ports {
    set bterm [[block] findBTerm "$scan_in\[$port\]"]
    set out_name "$scan_out\[$port\]"
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set problem ""
    set last ""
    set seen {}
    while {1} {
      if {[reaches_port $net $out_name 0]} break
      set sinks [chain_sinks $net 0]
      if {[llength $sinks] != 1} {
        set problem "[llength $sinks] scan inputs after [expr {$last eq "" ? "the port" : [$last getName]}]"
        break
      }
      set last [lindex $sinks 0]
      if {[dict exists $seen [$last getName]]} {
        set problem "loop at [$last getName]"
        break
      }
      dict set seen [$last getName] 1
      incr length
      dict set clocks [expr {[dict exists $clock_of [$last getName]] ? [dict get $clock_of [$last getName]] : "none"}] 1
      set net [[$last findITerm QN] getNet]
    }
    if {$problem eq "" && $last ne "" && [string match $scan_sync_first_stage [$last getName]]} {
      set problem "ends on synchronizer first stage [$last getName]"
    }
    if {$problem eq "" && [dict keys $clocks] ne [list $clock_name]} {
      set problem "clocks [dict keys $clocks]"
    }
    result [expr {$problem eq "" && $length > 0}] "scan chain $port" \
      "$length flops on $clock_name[expr {$problem ne "" ? ", $problem" : ""}]"
    lappend lengths $length
    incr on_chains $length
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  set wanted [dict get $check_chain_count $clock_name]
  result [expr {$spread <= $check_chain_imbalance && [llength $ports] == $wanted}] "scan balance $clock_name" \
    "[llength $ports] chains (want $wanted) of $lengths flops (spread $spread, at most $check_chain_imbalance)"
}

# Count the scan flops
# Unused spare flops stay off the chains and are counted apart. A spare_ flop whose output is connected is a design
# flop and must be on a chain.
set scan_flops 0
set spare_flops 0
foreach inst [[block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[spare_cell $inst]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
result [expr {$scan_flops == $on_chains}] "scan coverage" \
  "$on_chains of $scan_flops design scan flops on chains, $spare_flops spare flops left out"

# Check routing layers
set top_layer [[[ord::get_db] getTech] findLayer $check_top_layer]
set top_level [$top_layer getRoutingLevel]
set setting [[[ord::get_db] getTech] findRoutingLayer [[block] getMaxRoutingLayer]]
set setting_name [expr {$setting eq "NULL" ? "unset" : [$setting getName]}]
result [expr {$setting ne "NULL" && [$setting getRoutingLevel] <= $top_level && [lindex $design_signal_layers 1] eq $check_top_layer}] \
  "routing layers" "signals up to $setting_name (settings [join $design_signal_layers -]), limit $check_top_layer"
set high {}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [[block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
result [expr {[llength $high] == 0}] "pin and grid layers" \
  "[llength $high] shapes above $check_top_layer[expr {[llength $high] ? ", first: [lindex $high 0]" : ""}]"

# Print the verdict
puts "$passed passed, $failed failed, $open open"
if {$failed > 0} {
  exit 1
}
