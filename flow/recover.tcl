# Repeater recovery on the routed layout

source flow/common.tcl

# Read the three corners
set input [expr {[info exists ::env(RECOVER_INPUT)] ? $::env(RECOVER_INPUT) : "$run_dir/eco.odb"}]
read_repair_corners {slow typical fast}
read_db $input
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $design_dont_use
set_routing_layers -signal [join $design_signal_layers -] -clock [join $design_clock_layers -]
puts "stage input: $input"

proc worst_slacks {} {
  set slacks {}
  foreach corner {slow typical fast} {
    set scene [sta::find_scene $corner]
    foreach check {max min} {
      dict set slacks $corner $check [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
    }
  }
  return $slacks
}

proc limit_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
    [sta::max_fanout_violation_count]}]
}

# Read a pin's slack over every corner
proc pin_slack {pin check} {
  set value [get_property $pin slack_$check]
  if {![string is double -strict $value]} {
    error "recover: [get_full_name $pin] has no $check slack ($value)"
  }
  return $value
}

# Read a pin's slack at one corner
proc corner_slack {pin check corner} {
  with_output_to_variable text {report_checks -through $pin -path_delay $check -scene $corner -format end}
  set worst Inf
  foreach {-> value} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $text] {
    set worst [expr {min($worst, $value)}]
  }
  return $worst
}

# List the endpoints under the margins
# The result maps "corner check" to each endpoint's worst slack in ps, for every endpoint under its margin.
proc endpoint_slacks {} {
  global recover_setup_margin recover_hold_margin
  set result {}
  foreach corner {slow typical fast} {
    foreach check {max min} margin [list $recover_setup_margin $recover_hold_margin] {
      set slacks {}
      foreach end [find_timing_paths -path_delay $check -scene $corner -group_path_count 10000000 \
          -endpoint_path_count 1 -slack_max $margin] {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
          error "recover: an endpoint at $corner has no $check slack ($slack)"
        }
        if {$slack >= $margin} continue
        set pin [get_full_name [get_property $end endpoint]]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
          dict set slacks $pin $slack
        }
      }
      dict set result "$corner $check" $slacks
    }
  }
  return $result
}

# List the paths that miss their margin
# A path must keep the margin at every corner, and one that the input layout already had under the margin must
# not lose any slack. Nothing else is allowed for, so a 9.99 ps hold path fails against 10 ps.
proc margin_misses {} {
  global reference recover_setup_margin recover_hold_margin
  set misses {}
  dict for {key slacks} [endpoint_slacks] {
    lassign $key corner check
    set margin [expr {$check eq "max" ? $recover_setup_margin : $recover_hold_margin}]
    dict for {pin slack} $slacks {
      set floor $margin
      if {[dict exists $reference $key $pin]} {
        set floor [expr {min($margin, [dict get $reference $key $pin])}]
      }
      if {$slack < $floor} {
        lappend misses [list $corner $check $pin $slack $floor]
      }
    }
  }
  return [lsort -real -index 3 $misses]
}

proc miss_line {miss} {
  lassign $miss corner check pin slack floor
  return [format "%-8s %-5s %8.3f ps against %8.3f ps  %s" $corner [dict get {max setup min hold} $check] $slack \
    $floor $pin]
}

# Fill, check and save a layout
# The router's own check counts what is left after filling, and the layout is saved before extraction.
proc finish_layout {stage} {
  global run_dir route_fill_cells design_signal_layers
  filler_placement $route_fill_cells
  check_placement -verbose
  global_connect
  check_supplies
  set antennas [check_antennas -report_file $run_dir/reports/${stage}_antenna.rpt]
  detailed_route -check_only -output_drc $run_dir/reports/${stage}_drc.rpt \
    -bottom_routing_layer [lindex $design_signal_layers 0] -top_routing_layer [lindex $design_signal_layers 1]
  set in [open $run_dir/reports/${stage}_drc.rpt]
  set drc [regexp -all -line {^violation type} [read $in]]
  close $in
  report_step "$stage: antenna violations $antennas, router check violations $drc"
  save_stage $stage
  return [list antennas $antennas drc $drc]
}

# Time the layout on extracted wires
proc time_layout {label} {
  global platform_dir
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  read_constraints
  set_propagated_clock [all_clocks]
  return [corner_lines $label]
}

# Keep the ECO stage's layout, filled, in case the recovered one is worse
set eco_checks [finish_layout recover_eco]
if {[dict get $eco_checks antennas] > 0} {
  error "recover: the input layout has [dict get $eco_checks antennas] antenna violations"
}

# Time the input layout
# A corner without a timed path would pass every check below, so it stops the stage.
set summary [time_layout input]
set start_slacks [worst_slacks]
dict for {corner checks} $start_slacks {
  dict for {check slack} $checks {
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "recover: no timed $check path at the $corner corner (worst slack $slack)"
    }
  }
}
set start_limits [limit_count]
report_step "limit violations: $start_limits"

# Record the paths already under the margins
set reference [endpoint_slacks]
dict for {key slacks} $reference {
  report_step "[dict size $slacks] endpoints under the margin before recovery, [lindex $key 1] at [lindex $key 0]"
}
remove_fillers

# Find the repeaters
# Only the cells that repair added count, named by it as a word and a number (rebuffer12, hold34, input5). The
# netlist's own buffers and inverters carry logic names and stay out, as does every cell on a clock net.
set repeaters {}
set clock_cells 0
set netlist_cells 0
set spare_cells 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)x} $master]} continue
  if {[spare_cell $inst]} {
    incr spare_cells
    continue
  }
  set name [$inst getName]
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
    if {[$net getSigType] eq "CLOCK" || ($pin ne "NULL" && [sta::is_clock $pin])} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    incr clock_cells
  } elseif {![regexp {^[a-z][a-z_]*[0-9]+$} $name]} {
    incr netlist_cells
  } else {
    lappend repeaters $name
  }
}
set repeaters [lsort -dictionary $repeaters]
report_step "[llength $repeaters] repeaters, $clock_cells clock tree cells, $netlist_cells netlist cells and\
  $spare_cells spare cells left out"
if {[llength $repeaters] == 0} {
  error "recover: no repeater found in $input"
}

# Class the repeaters
# Port buffers keep their master, because the slice's and top's port budgets hold their delays. A hold buffer may
# change only where its own hold slack does not drop, so that no change eats into the hold margin it was put in for.
# The cells between a port and its first register count as port cells too. At the slice they set the setup and hold
# times that the top reads from the slice's views, where the update inputs have the least to spare.
proc sequential_cell {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fake|cse_slice)} [[$inst getMaster] getName]]
}

proc port_cone {} {
  set cone [dict create]
  set queue {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    lappend queue [list $net [$bterm getIoType]]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net direction
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $cone [$inst getName]] || [sequential_cell $inst]} continue
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        dict set cone [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] INPUT]
          }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        dict set cone [$inst getName] 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
            lappend queue [list [$input getNet] OUTPUT]
          }
        }
      }
    }
  }
  return $cone
}
set port_cells [port_cone]
report_step "[dict size $port_cells] cells between the ports and their first registers"

proc repeater_class {name} {
  global port_cells
  if {[regexp {^(input|output)[0-9]+$} $name] || [dict exists $port_cells $name]} {
    return port
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  return repair
}

# List the pins that see a change
# Every path through the repeater or its input net runs through the net's driver, so the driver's pins and the
# repeater's output carry the worst slack that a swap can move.
proc watched_pins {name} {
  set inst [[block] findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      lappend pins [sta::find_pin $name/[[$iterm getMTerm] getName]]
    } elseif {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend pins [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend pins [sta::find_pin [$bterm getName]]
        }
      }
    }
  }
  return [lsearch -all -inline -not -exact $pins NULL]
}

proc output_pin {name} {
  return [sta::find_pin $name/Y]
}

# Write the cross-corner margin file
# Setup is read at slow and typical, hold at fast and typical, and the worst columns take every corner.
set lines [list [format "%-16s %-22s %-6s %8s %8s %8s %8s %8s %8s %8s" repeater master class setup_ss setup_tt \
  hold_ff hold_tt setup hold margin]]
foreach name $repeaters {
  set pin [output_pin $name]
  set setup [pin_slack $pin max]
  set hold [pin_slack $pin min]
  set margin [expr {min($setup - $recover_setup_margin, $hold - $recover_hold_margin)}]
  lappend lines [format "%-16s %-22s %-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name \
    [[[[block] findInst $name] getMaster] getName] [repeater_class $name] [corner_slack $pin max slow] \
    [corner_slack $pin max typical] [corner_slack $pin min fast] [corner_slack $pin min typical] $setup $hold $margin]
}
set out [open $run_dir/reports/recover_margins.txt w]
puts $out "# slack through each repeater's output in ps, margin is the least of setup less\
  $recover_setup_margin ps and hold less $recover_hold_margin ps"
puts $out [join $lines \n]
close $out
report_step "margins of [llength $repeaters] repeaters written to reports/recover_margins.txt"

# Sum the figures
proc repeater_figures {repeaters} {
  set scene [sta::find_scene typical]
  set area 0.0
  set leakage 0.0
  set vts {L 0 R 0 SL 0}
  foreach name $repeaters {
    set inst [[block] findInst $name]
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set leakage [expr {$leakage + [lindex [sta::instance_power [sta::find_instance $name] $scene] 2]}]
    regexp {_([A-Z]+)$} [$master getName] -> vt
    dict incr vts $vt
  }
  return [list count [llength $repeaters] area $area leakage [expr {$leakage * 1e6}] \
    rvt [dict get $vts R] lvt [dict get $vts L] slvt [dict get $vts SL]]
}

proc design_figures {} {
  set groups [sta::design_power [sta::find_scene typical]]
  if {[llength $groups] != 24} {
    error "recover: the power query gave [llength $groups] values, not 24"
  }
  set total [lindex $groups 3]
  set leakage [lindex $groups 2]
  set cells [expr {$total - [lindex $groups 19] - [lindex $groups 23]}]
  set cell_leakage [expr {$leakage - [lindex $groups 18] - [lindex $groups 22]}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {FILL|DECAP} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [[block] getCoreArea]
  set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
  return [list power [expr {$total * 1e3}] cell_power [expr {$cells * 1e3}] \
    cell_leakage [expr {$cell_leakage * 1e6}] cell_area $cell_area \
    utilization [expr {100.0 * $cell_area / $free_area}]]
}

# Build the size and Vt ladders
# Each rung is a kit master of the same function, and the Vt steps keep the footprint exactly.
set ladders {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![regexp {^(BUF|INV)x([0-9]+)f?_ASAP7_75t_(SL|L|R)$} $name -> function drive vt]} continue
    set barred 0
    foreach pattern $design_dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred || [sta::find_liberty_cell $name] eq "NULL"} continue
    dict lappend ladders "$function $vt" [list [$master getWidth] $drive $name]
  }
}
dict for {key rungs} $ladders {
  dict set ladders $key [lsort -integer -index 0 [lsort -integer -index 1 $rungs]]
}

# List a master's slower and smaller neighbours
# Vt comes first, which saves the most leakage and leaves the wires alone.
proc next_masters {name} {
  global ladders
  if {![regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(SL|L|R)$} $name -> function vt]} {
    return {}
  }
  set steps {}
  set slower [dict get {SL L L R R {}} $vt]
  if {$slower ne ""} {
    set other [regsub "_$vt\$" $name "_$slower"]
    if {[lsearch -index 2 [dict get $ladders "$function $slower"] $other] >= 0} {
      lappend steps $other
    }
  }
  set rungs [dict get $ladders "$function $vt"]
  set width [lindex [lsearch -inline -index 2 $rungs $name] 0]
  if {$width eq ""} {
    return $steps
  }
  set smaller {}
  foreach rung $rungs {
    if {[lindex $rung 0] < $width} {
      set smaller [lindex $rung 2]
    }
  }
  if {$smaller ne ""} {
    lappend steps $smaller
  }
  return $steps
}

proc find_master {name} {
  return [[ord::get_db] findMaster $name]
}

# Judge one swap
# Every watched pin must end clear of its margin and guard. The pin's slack is the worst over its paths, so a pin
# already short of them is never touched, because a swap there could sink a path that is not yet the worst.
proc pins_clear {slacks} {
  global recover_setup_margin recover_hold_margin recover_route_guard
  foreach pair $slacks {
    lassign $pair setup hold
    if {$setup < $recover_setup_margin + $recover_route_guard || $hold < $recover_hold_margin + $recover_route_guard} {
      return 0
    }
  }
  return 1
}

proc swap_keeps_margins {before after class} {
  if {![pins_clear $after]} {
    return 0
  }
  if {$class eq "hold" && [lindex $after end 1] < [lindex $before end 1]} {
    return 0
  }
  return 1
}

# Read the worst slew on the repeater's output net
proc output_slew {name} {
  set net [[[[block] findInst $name] findITerm Y] getNet]
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

proc base_name {master} {
  return [regsub {_[A-Z]+$} $master {}]
}

proc watched_slacks {pins} {
  return [lmap pin $pins {list [pin_slack $pin max] [pin_slack $pin min]}]
}

# Judge a batch on every corner
# The batch passes when no path misses its margin and no limit is newly broken.
proc batch_fault {} {
  global start_limits
  set misses [margin_misses]
  if {[llength $misses] > 0} {
    return "[llength $misses] paths under the margin, worst [miss_line [lindex $misses 0]]"
  }
  set limits [limit_count]
  if {$limits > $start_limits} {
    return "$limits limit violations"
  }
  return ""
}

# Undo a batch from its last swap back until it holds
proc settle_batch {batch} {
  global frozen
  set undone 0
  set first_fault [batch_fault]
  set fault $first_fault
  while {[llength $batch] > 0 && $fault ne ""} {
    lassign [lindex $batch end] name old new
    set batch [lrange $batch 0 end-1]
    [[block] findInst $name] swapMaster [find_master $old]
    dict set frozen $name 1
    incr undone
    set fault [batch_fault]
  }
  if {$undone > 0} {
    report_step "$undone swaps undone at the batch check: $first_fault"
  }
  if {$fault ne ""} {
    error "recover: the batch check still fails with every swap of the batch undone: $fault"
  }
  return $undone
}

# Keep the slew margin of placement repair
# The kit gives every pin the same 320 ps limit, so the worst pin's limit serves for all.
set slew_ceiling [expr {(1.0 - $repair_slew_margin / 100.0) * [sta::max_slew_check_limit]}]
report_step [format "output slew held under %.1f ps" $slew_ceiling]

# Swap the repeaters one step at a time
# Each pass takes the repeaters with the widest margin first, tries the slower Vt and then, where sizes are allowed,
# the smaller size, and keeps a swap only when the watched pins keep their margins and no limit is newly broken. A
# repeater that no step suits is frozen for the rest of the phase. The repeaters in fixed_sizes take Vt steps only.
proc swap_repeaters {phase sizes {fixed_sizes {}}} {
  global repeaters recover_passes recover_batch recover_setup_margin recover_hold_margin watched frozen \
    slew_ceiling start_limits
  set frozen [dict create]
  for {set pass 1} {$pass <= $recover_passes} {incr pass} {
    set order {}
    foreach name $repeaters {
      if {[dict exists $frozen $name] || [repeater_class $name] eq "port"} continue
      set pin [output_pin $name]
      set margin [expr {min([pin_slack $pin max] - $recover_setup_margin, [pin_slack $pin min] - \
        $recover_hold_margin)}]
      if {$margin < 0} {
        dict set frozen $name 1
        continue
      }
      lappend order [list $name $margin]
    }
    set order [lsort -real -decreasing -index 1 [lsort -dictionary -index 0 $order]]
    set accepted 0
    set batch {}
    foreach entry $order {
      set name [lindex $entry 0]
      set inst [[block] findInst $name]
      set current [[$inst getMaster] getName]
      if {![dict exists $watched $name]} {
        dict set watched $name [concat [watched_pins $name] [list [output_pin $name]]]
      }
      set pins [dict get $watched $name]
      set kept 0
      set slacks [watched_slacks $pins]
      if {![pins_clear $slacks]} {
        dict set frozen $name 1
        continue
      }
      foreach next [next_masters $current] {
        if {(!$sizes || [dict exists $fixed_sizes $name]) && [base_name $next] ne [base_name $current]} continue
        $inst swapMaster [find_master $next]
        if {[swap_keeps_margins $slacks [watched_slacks $pins] [repeater_class $name]] &&
            [output_slew $name] <= $slew_ceiling && [limit_count] <= $start_limits} {
          lappend batch [list $name $current $next]
          set kept 1
          break
        }
        $inst swapMaster [find_master $current]
      }
      if {!$kept} {
        dict set frozen $name 1
        continue
      }
      incr accepted
      if {[llength $batch] >= $recover_batch} {
        incr accepted -[settle_batch $batch]
        set batch {}
      }
    }
    incr accepted -[settle_batch $batch]
    report_step "$phase pass $pass: $accepted swaps kept, [dict size $frozen] repeaters frozen"
    if {$accepted == 0} break
  }
}

proc current_masters {} {
  global repeaters
  set masters [dict create]
  foreach name $repeaters {
    dict set masters $name [[[[block] findInst $name] getMaster] getName]
  }
  return $masters
}

# List the repeaters whose master differs
proc changed_cells {from to} {
  set changed {}
  dict for {name old} $from {
    if {[dict get $to $name] ne $old} {
      lappend changed $name
    }
  }
  return $changed
}

proc resized_cells {names from to} {
  return [lmap name $names {
    if {[base_name [dict get $from $name]] ne [base_name [dict get $to $name]]} {set name} else continue
  }]
}

# Legalize and route the given cells again
# Only these cells may move, as every other placed cell is locked. A Vt swap keeps every pin shape, so its wires
# stay. A new size moves the pins, and the nets on the cell lose their wires so that the router rebuilds them.
proc route_cells {names label} {
  global run_dir design_signal_layers
  set insts [lmap name $names {[block] findInst $name}]
  set movable [dict create]
  foreach name $names {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $insts] > 0} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  if {[llength $insts] == 0} {
    global_route -end_incremental
    return 0
  }
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  report_step "$label: [dict size $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $run_dir/reports/congestion_recover.rpt
  detailed_route -output_drc $run_dir/reports/recover_route_drc.rpt \
    -bottom_routing_layer [lindex $design_signal_layers 0] -top_routing_layer [lindex $design_signal_layers 1] -verbose 1
  set in [open $run_dir/reports/recover_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $in]]
  close $in
  report_step "$label: router violations $violations"
  return $violations
}

# Sum a layout's figures
proc layout_figures {masters} {
  global repeaters original
  set changed [changed_cells $original $masters]
  return [dict merge [repeater_figures $repeaters] [design_figures] [list slacks [worst_slacks] \
    limits [limit_count] changed [llength $changed] resized [llength [resized_cells $changed $original $masters]]]]
}

# Judge a layout against the input
# Any target that is worse than in the input layout fails it: a path under its margin, the router's violations,
# limit violations or the utilization.
proc layout_faults {figures checks violations misses} {
  global before eco_checks
  set faults {}
  if {[llength $misses] > 0} {
    lappend faults "[llength $misses] paths under the margin, listed in reports/recover_misses.txt"
  }
  if {$violations > 0} {
    lappend faults "$violations router violations, see reports/recover_route_drc.rpt"
  }
  foreach {key label} {drc "router check violations" antennas "antenna violations"} {
    if {[dict get $checks $key] > [dict get $eco_checks $key]} {
      lappend faults "[dict get $checks $key] $label against [dict get $eco_checks $key]"
    }
  }
  if {[dict get $figures limits] > [dict get $before limits]} {
    lappend faults "[dict get $figures limits] limit violations against [dict get $before limits]"
  }
  if {[dict get $figures utilization] > [dict get $before utilization]} {
    lappend faults [format "utilization %.2f%% against %.2f%%" [dict get $figures utilization] \
      [dict get $before utilization]]
  }
  return $faults
}

# Report the worst paths
proc write_path_reports {} {
  global run_dir report_path_count
  report_checks -path_delay max -corner slow -group_path_count $report_path_count -digits 1 \
    > $run_dir/reports/recover_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $run_dir/reports/recover_hold.rpt
}

set original [current_masters]
set before [dict merge [repeater_figures $repeaters] [design_figures] [list slacks $start_slacks \
  limits $start_limits changed 0 resized 0]]
set watched [dict create]
set miss_lines {}

# Swap Vt
# The Vt swaps come first and are checked on their own. They keep every wire, so their layout stands in for the
# input if the size swaps fail.
swap_repeaters vt 0
set vt_masters [current_masters]
report_step "[llength [changed_cells $original $vt_masters]] repeaters swapped to a slower Vt"

# Check the Vt swaps
set vt_checks [finish_layout recover_vt]
lappend summary {*}[time_layout vt]

# Let a test case change the settings of the check
# make recover-bad raises a margin here, after the swaps, to show that the check below fails.
if {[info exists ::env(RECOVER_CASE)]} {
  report_step "reading the test case $::env(RECOVER_CASE)"
  source $::env(RECOVER_CASE)
}

set vt_misses [margin_misses]
report_step "margin check, Vt swaps: [llength $vt_misses] paths under the margin"
set vt_figures [layout_figures $vt_masters]
set vt_faults [layout_faults $vt_figures $vt_checks 0 $vt_misses]
write_path_reports
lappend miss_lines {*}[lmap miss $vt_misses {concat vt [miss_line $miss]}]

# Find the cell nearest to a pin
proc pin_location {name} {
  set inst [[block] findInst [regsub {/[^/]+$} $name {}]]
  set box [expr {$inst ne "NULL" ? [$inst getBBox] : [[[block] findBTerm $name] getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_cell {names pin} {
  lassign [pin_location $pin] x y
  set best ""
  set best_distance Inf
  foreach name $names {
    set box [[[block] findInst $name] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Pick the swaps to take back for a missed path
# These are the swapped cells that drive or load a net of the path. A path with none on it was moved by new wires,
# so the resized cell nearest its end is taken.
proc swaps_near {miss swapped} {
  lassign $miss corner check pin
  set object [sta::find_pin $pin]
  if {$object eq "NULL"} {
    error "recover: the endpoint $pin is not in the netlist"
  }
  set near [dict create]
  foreach end [find_timing_paths -to $object -path_delay $check -scene $corner -endpoint_path_count 1 \
      -group_path_count 1] {
    foreach point [get_property $end points] {
      set name [get_full_name [get_property $point pin]]
      set inst [[block] findInst [regsub {/[^/]+$} $name {}]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [regsub {^.*/} $name {}]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach other [$net getITerms] {
        if {[dict exists $swapped [[$other getInst] getName]]} {
          dict set near [[$other getInst] getName] 1
        }
      }
    }
  }
  if {[dict size $near] > 0} {
    return [dict keys $near]
  }
  return [nearest_cell [dict keys $swapped] $pin]
}

# Keep new wires away from the narrow paths
# The nets of a resized repeater are routed again, and the new wires add or take capacitance on the nets beside
# them, clock nets among them, that no swap touches. A path under its margin fails on any loss, and the new wires
# alone cost such hold paths 0.03 to 0.4 ps. Where recover_path_keepout holds a slack in ps and a distance in um,
# as {slack 1 distance 2}, every repeater whose nets come within the distance of a net of a path under its margin
# plus that slack keeps its size. The nets of a path are its data nets and every clock net from the root to both
# registers: a trunk net that gains load passes its new slew to both branches, which no pessimism removal takes back.
proc pin_iterm {name} {
  set inst [[block] findInst [regsub {/[^/]+$} $name {}]]
  return [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [regsub {^.*/} $name {}]]}]
}

proc pin_net {name} {
  set iterm [pin_iterm $name]
  if {$iterm ne "NULL"} {
    return [$iterm getNet]
  }
  set bterm [[block] findBTerm $name]
  return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && [sta::is_clock $pin]} {
      return $iterm
    }
  }
  return NULL
}

# List the clock nets from a clock pin up to the root
proc clock_nets {iterm} {
  set nets {}
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net in $nets} break
    lappend nets $net
    set iterm NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set iterm [clock_input [$driver getInst]]
      }
    }
  }
  return $nets
}

# Collect the nets of the narrow paths
proc narrow_path_nets {slack} {
  global recover_setup_margin recover_hold_margin
  set ends [dict create]
  set nets [dict create]
  foreach corner {slow typical fast} {
    foreach check {max min} margin [list $recover_setup_margin $recover_hold_margin] {
      foreach end [find_timing_paths -path_delay $check -scene $corner -group_path_count 10000000 \
          -endpoint_path_count 1 -slack_max [expr {$margin + $slack}]] {
        dict set ends [get_full_name [get_property $end endpoint]] 1
        foreach point [get_property $end points] {
          set net [pin_net [get_full_name [get_property $point pin]]]
          if {$net ne "NULL"} {
            dict set nets $net 1
          }
        }
        set clock_pins {}
        set start [pin_iterm [get_full_name [get_property $end startpoint]]]
        if {$start ne "NULL"} {
          lappend clock_pins [clock_input [$start getInst]]
        }
        set capture [get_property $end endpoint_clock_pin]
        if {$capture ne "" && $capture ne "NULL"} {
          lappend clock_pins [pin_iterm [get_full_name $capture]]
        }
        foreach iterm $clock_pins {
          foreach net [clock_nets $iterm] {
            dict set nets $net 1
          }
        }
      }
    }
  }
  return [list [dict size $ends] $nets]
}

proc wire_boxes {net} {
  set boxes {}
  if {[$net getWire] ne "NULL"} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# File the kept wires by 10 um bins
# Each wire shape is grown by the distance and filed under every bin that it meets.
proc kept_wire_bins {nets distance bin} {
  set bins [dict create]
  foreach net [dict keys $nets] {
    set boxes [wire_boxes $net]
    if {[llength $boxes] == 0} {
      set box [$net getTermBBox]
      set boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set grown [list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] \
        [expr {$y1 + $distance}]]
      lassign $grown x0 y0 x1 y1
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          dict lappend bins "$i $j" $grown
        }
      }
    }
  }
  return $bins
}

# Find the repeaters near the kept wires
# A net routed again can leave the box of its pins, by up to 3 um at the top, so its new wires are taken to lie in
# the box of its pins and its old wires together.
proc repeaters_near_paths {keepout} {
  global repeaters
  set bin [dbu 10]
  lassign [narrow_path_nets [dict get $keepout slack]] ends nets
  set bins [kept_wire_bins $nets [dbu [dict get $keepout distance]] $bin]
  set near [dict create]
  foreach name $repeaters {
    foreach iterm [[[block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set box [$net getTermBBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      foreach shape [wire_boxes $net] {
        lassign $shape a0 b0 a1 b1
        set x0 [expr {min($x0, $a0)}]
        set y0 [expr {min($y0, $b0)}]
        set x1 [expr {max($x1, $a1)}]
        set y1 [expr {max($y1, $b1)}]
      }
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          if {![dict exists $bins "$i $j"]} continue
          foreach kept [dict get $bins "$i $j"] {
            lassign $kept a0 b0 a1 b1
            if {$a0 <= $x1 && $x0 <= $a1 && $b0 <= $y1 && $y0 <= $b1} {
              dict set near $name 1
            }
          }
        }
      }
    }
  }
  return [list $ends [dict size $nets] $near]
}

# Swap sizes
# Only a clean Vt layout goes on to the sizes.
set size_run [expr {[llength $vt_faults] == 0}]
set keepout [expr {[info exists recover_path_keepout] ? $recover_path_keepout : {}}]
set keepout_line ""
if {$size_run} {
  remove_fillers
  global_route -start_incremental
  set fixed_sizes {}
  if {[llength $keepout] > 0} {
    lassign [repeaters_near_paths $keepout] end_count net_count fixed_sizes
    set keepout_line "keep-out: [dict size $fixed_sizes] repeaters keep their size, within [dict get $keepout distance]\
      um of the $net_count nets of $end_count endpoints under the margin plus [dict get $keepout slack] ps"
    report_step $keepout_line
  }
  swap_repeaters size 1 $fixed_sizes
  set size_masters [current_masters]
  set resized [resized_cells [changed_cells $vt_masters $size_masters] $vt_masters $size_masters]
  report_step "[llength [changed_cells $vt_masters $size_masters]] more repeaters swapped, [llength $resized] of them\
    in size"
  set violations [route_cells $resized size]
  set size_checks [finish_layout recover_size]
  lappend summary {*}[time_layout size]
  set misses [margin_misses]
  report_step "margin check, size swaps: [llength $misses] paths under the margin"
}

# Take back the swaps near each missed path
# The changed nets are routed, extracted and timed again. Misses left after the last round fail the size swaps.
set undo_lines {}
for {set round 1} {$size_run && $round <= $recover_undo_rounds && [llength $misses] > 0 && $violations == 0} \
    {incr round} {
  set size_masters [current_masters]
  set swapped [dict create]
  foreach name [resized_cells [changed_cells $vt_masters $size_masters] $vt_masters $size_masters] {
    dict set swapped $name 1
  }
  if {[dict size $swapped] == 0} break
  set undo [dict create]
  foreach miss $misses {
    foreach name [swaps_near $miss $swapped] {
      if {![dict exists $undo $name]} {
        dict set undo $name 1
        lappend undo_lines [format "round %d  %-16s %-22s back to %-22s for %s" $round $name \
          [dict get $size_masters $name] [dict get $vt_masters $name] [miss_line $miss]]
      }
    }
  }
  remove_fillers
  global_route -start_incremental
  foreach name [dict keys $undo] {
    [[block] findInst $name] swapMaster [find_master [dict get $vt_masters $name]]
  }
  report_step "undo round $round: [dict size $undo] size swaps taken back"
  set violations [route_cells [dict keys $undo] "undo round $round"]
  set size_checks [finish_layout recover_size]
  lappend summary {*}[time_layout "undo $round"]
  set misses [margin_misses]
  report_step "margin check, round $round: [llength $misses] paths under the margin"
}
if {$size_run} {
  set size_masters [current_masters]
  set size_figures [layout_figures $size_masters]
  set size_faults [layout_faults $size_figures $size_checks $violations $misses]
  lappend miss_lines {*}[lmap miss $misses {concat size [miss_line $miss]}]
  write_path_reports
}
set out [open $run_dir/reports/recover_undo.txt w]
puts $out [join $undo_lines \n]
close $out
set out [open $run_dir/reports/recover_misses.txt w]
puts $out [join $miss_lines \n]
close $out

# Choose the final layout
# The size swaps go on if they fault nothing, else the Vt swaps, else the input layout. A layout that changes no
# repeater is not taken.
if {$size_run && [llength $size_faults] == 0 && [dict get $size_figures changed] > 0} {
  set kept recover_size
  set masters $size_masters
  set choice "final layout: Vt and size swaps, every path keeps its margin or its input slack"
} elseif {[llength $vt_faults] == 0 && [dict get $vt_figures changed] > 0} {
  set kept recover_vt
  set masters $vt_masters
  set choice "final layout: Vt swaps only, every path keeps its margin or its input slack"
  if {$size_run} {
    append choice "; the size swaps failed: [join $size_faults {, }]"
  }
} else {
  set kept recover_eco
  set masters $original
  set reasons [expr {[llength $vt_faults] > 0 ? $vt_faults : [list "no repeater changed"]}]
  set choice "final layout: [file tail $input] kept, recovery failed: [join $reasons {, }]"
}

# Hand on the chosen layout
# The other candidates stay for study as recover_*.odb.
foreach suffix {odb def} {
  file rename -force $run_dir/$kept.$suffix $run_dir/recover.$suffix
}
report_step $choice
puts "stage output: $run_dir/recover.odb"

# List the changes
set lines {}
foreach name [changed_cells $original $masters] {
  set kind [expr {[base_name [dict get $original $name]] eq [base_name [dict get $masters $name]] ? "vt" : "size"}]
  lappend lines [format "%-6s %-16s %-22s from %s" $kind $name [dict get $masters $name] [dict get $original $name]]
}
set out [open $run_dir/reports/recover_changes.txt w]
puts $out [join $lines \n]
close $out
report_step "[llength $lines] repeaters changed in the final layout, listed in reports/recover_changes.txt"

# Write the summary
set rows {
  changed "repeaters changed" %d
  resized "  of them in size" %d
  count "repeaters" %d
  rvt "  on RVT" %d
  lvt "  on LVT" %d
  slvt "  on SLVT" %d
  area "repeater area (um2)" %.2f
  leakage "repeater leakage, typical (uW)" %.3f
  cell_leakage "standard-cell leakage, typical (uW)" %.3f
  cell_power "standard-cell power, typical (mW)" %.3f
  power "total power, typical (mW)" %.3f
  cell_area "standard-cell area (um2)" %.1f
  utilization "utilization, core less macros (%)" %.2f
  limits "limit violations" %d
}
set columns [list $before $vt_figures]
set header [list figure input "Vt swaps"]
if {$size_run} {
  lappend columns $size_figures
  lappend header "Vt and size"
}
set row_format "%-40s[string repeat { %14s} [llength $columns]]"
set table [list [format $row_format {*}$header]]
foreach {key label form} $rows {
  lappend table [format $row_format $label {*}[lmap figures $columns {format $form [dict get $figures $key]}]]
}
foreach corner {slow typical fast} {
  foreach check {max min} label {setup hold} {
    lappend table [format $row_format "worst $label slack, $corner (ps)" \
      {*}[lmap figures $columns {format %.1f [dict get $figures slacks $corner $check]}]]
  }
}
set checks_list [list $eco_checks $vt_checks]
if {$size_run} {
  lappend checks_list $size_checks
}
foreach {key label} {drc "router check violations" antennas "antenna violations"} {
  lappend table [format $row_format $label {*}[lmap checks $checks_list {dict get $checks $key}]]
}
lappend summary "" {*}$table "" \
  "margins: setup $recover_setup_margin ps, hold $recover_hold_margin ps at every corner, guard $recover_route_guard\
  ps on the swaps"
if {$keepout_line ne ""} {
  lappend summary $keepout_line
}
lappend summary \
  "margin check: Vt swaps [llength $vt_misses] paths under the margin, [expr {$size_run ? "size swaps\
  [llength $misses] with [llength $undo_lines] swaps taken back" : "size swaps not run"}]" \
  $choice
set out [open $run_dir/reports/recover_summary.txt w]
puts $out [join $summary \n]
close $out
puts [join $summary \n]
