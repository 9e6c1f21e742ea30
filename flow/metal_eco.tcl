# Metal-only ECO from spare cells

source flow/common.tcl

# Read the three corners
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$run_dir/frozen.start.odb"}]
set patch $::env(ECO_PATCH)
read_repair_corners {slow typical fast}
read_db $start
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $design_dont_use
set_routing_layers -signal [join $design_signal_layers -] -clock [join $design_clock_layers -]
puts "stage input: $start"
source $patch
report_step "patch $eco_name: $patch"

# List every cell with its master and place
proc cell_table {} {
  set cells [dict create]
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# List every net's shapes by layer
# Wires, vias and patches, and the special wires of the supplies, are taken apart into rectangles on each layer, so
# that any change of a shape shows on its layer. Extraction rewrites wires, so this must run before it.
proc via_boxes {via} {
  global via_cache
  if {![dict exists $via_cache $via]} {
    dict set via_cache $via [lmap box [$via getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
  }
  return [dict get $via_cache $via]
}

proc add_via {shapes_name via x y} {
  upvar $shapes_name shapes
  foreach box [via_boxes $via] {
    lassign $box layer x1 y1 x2 y2
    dict lappend shapes $layer "[expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]"
  }
}

proc wire_table {} {
  set table [dict create]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[block] getNets] {
    set shapes [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          add_via shapes $via {*}[$box getViaXY]
        } else {
          dict lappend shapes [[$box getTechLayer] getName] "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    if {[$net getWire] ne "NULL"} {
      $iterator begin [$net getWire]
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          add_via shapes $via {*}[$shape getViaXY]
        } else {
          dict lappend shapes [[$shape getTechLayer] getName] \
            "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
    set layers [dict create]
    dict for {layer boxes} $shapes {
      dict set layers $layer [list [llength $boxes] [join [lsort $boxes] ,]]
    }
    dict set table [$net getName] $layers
  }
  return $table
}

# Record the start
set via_cache [dict create]
set start_cells [cell_table]
set start_wires [wire_table]
set start_shapes 0
dict for {name layers} $start_wires {
  dict for {layer entry} $layers {
    incr start_shapes [lindex $entry 0]
  }
}
if {$start_shapes == 0} {
  error "metal_eco: $start holds no wires"
}
set start_wiring [check_wiring]
report_step "start: [dict size $start_cells] cells, [dict size $start_wires] nets, $start_shapes shapes,\
  $start_wiring wiring faults"

# Read cells and pins
proc master_base {inst} {
  return [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc scan_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [master_base [$iterm getInst]]]}]
}

# Follow a net through buffers and inverters
# The result maps every net that carries the signal to its polarity against the first net, 0 for the same and 1 for
# the inverse, in the order in which they are reached.
proc signal_family {net} {
  set family [dict create $net 0]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUFx} [master_base $inst]]} {
        set flip 0
      } elseif {[regexp {^INVx} [master_base $inst]]} {
        set flip 1
      } else {
        continue
      }
      set output [output_iterm $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [dict exists $family [$output getNet]]} continue
      dict set family [$output getNet] [expr {[dict get $family $current] ^ $flip}]
      lappend queue [$output getNet]
    }
  }
  return $family
}

# Find the signals
# Each gets the net nearest its source that carries it at the asked polarity, and the set of every such net.
set signal_nets [dict create]
set signal_sets [dict create]
set lines {}
foreach {name spec} $eco_signals {
  lassign $spec kind source polarity
  set wanted [expr {$polarity eq "inverted"}]
  if {$kind eq "register"} {
    set found {}
    foreach inst [[block] getInsts] {
      if {![regexp {^(SDF|DFF|DHL|DLL)} [master_base $inst]]} continue
      set plain [string map {\\ {}} [$inst getName]]
      if {$plain eq $source || [string first "$source\$" $plain] == 0} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "metal_eco: $name: [llength $found] cells hold the register $source"
    }
    set register [lindex $found 0]
    set output [output_iterm $register]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "metal_eco: $name: the register [$register getName] drives no net"
    }
    set root [$output getNet]
    set root_polarity [expr {[[$output getMTerm] getName] eq "QN"}]
  } elseif {$kind eq "port"} {
    set bterm [[block] findBTerm $source]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "metal_eco: $name: no port $source with a net"
    }
    set root [$bterm getNet]
    set root_polarity 0
  } else {
    error "metal_eco: $name: unknown source kind $kind"
  }
  set nets [dict create]
  dict for {net flip} [signal_family $root] {
    if {($flip ^ $root_polarity) == $wanted} {
      dict set nets $net 1
    }
  }
  if {[dict size $nets] == 0} {
    error "metal_eco: $name: nothing carries $source [expr {$wanted ? "inverted" : "true"}]"
  }
  dict set signal_nets $name [lindex [dict keys $nets] 0]
  dict set signal_sets $name $nets
  dict set signal_roots $name $root
  lappend lines [format "signal %-14s %-10s %-28s net %s" $name $polarity $source \
    [[lindex [dict keys $nets] 0] getName]]
}

# Find the existing gates
# A gate matches when its master has the asked function and each of its inputs carries a different one of the
# listed signals. Exactly one gate must match.
foreach {name spec} $eco_found {
  lassign $spec function inputs
  set matches {}
  foreach inst [[block] getInsts] {
    if {![regexp "^${function}x" [master_base $inst]]} continue
    set seen {}
    set iterms [lsearch -all -inline -not -exact [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}
    }] {}]
    if {[llength $iterms] != [llength $inputs]} continue
    foreach iterm $iterms {
      foreach input $inputs {
        if {[$iterm getNet] ne "NULL" && [dict exists [dict get $signal_sets $input] [$iterm getNet]]} {
          lappend seen $input
        }
      }
    }
    if {[lsort $seen] eq [lsort $inputs]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "metal_eco: $name: [llength $matches] $function gates read [join $inputs {, }]"
  }
  set gate [lindex $matches 0]
  set net [[output_iterm $gate] getNet]
  dict set signal_nets $name $net
  dict set signal_sets $name [dict create $net 1]
  lappend lines [format "found  %-14s %-10s %-28s net %s" $name $function [$gate getName] [$net getName]]
}

# List the loads that move
# Every load of the signal moves, through buffers, except scan inputs and the buffers that lead only to them. A load
# behind an inverter would need the other polarity, which the patch does not build, so it stops the stage.
set moves {}
set kept_loads {}
foreach {from to} $eco_moves {
  set root [dict get $signal_roots $from]
  set family [signal_family $root]
  set reference [dict get $family [dict get $signal_nets $from]]
  dict for {net polarity} $family {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(BUF|INV)x} [master_base [$iterm getInst]]]} continue
      if {[scan_input $iterm]} {
        lappend kept_loads [list $from $iterm $net]
        lappend lines [format "stays  %-14s %-40s on %s" $from [pin_name $iterm] [$net getName]]
        continue
      }
      if {$polarity != $reference} {
        error "metal_eco: [pin_name $iterm] reads $from at the other polarity, which the patch does not build"
      }
      lappend moves [list $from $to $iterm $net]
      lappend lines [format "moves  %-14s %-40s from %s" $from [pin_name $iterm] [$net getName]]
    }
  }
}
if {[llength $moves] == 0} {
  error "metal_eco: the patch moves no load"
}

# Choose the spares
# Each gate takes the nearest unused spare of its master to the moved loads and the drivers of the signals that the
# spares read. A spare is unused while its output drives nothing and every input sits on a tie cell's net.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIE* [master_base [$iterm getInst]]]
    }
  }
  return 0
}

proc unused_spare {inst} {
  set output [output_iterm $inst]
  if {$output eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL" || ![tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

set points {}
foreach move $moves {
  lappend points [center [[lindex $move 2] getInst]]
}
foreach {name spec} $eco_spares {
  foreach {pin input} [lindex $spec 1] {
    if {[dict exists $signal_nets $input]} {
      foreach iterm [[dict get $signal_nets $input] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [center [$iterm getInst]]
        }
      }
    }
  }
}
set target_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set target_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
lappend lines [format "target %.3f %.3f um, from %d cells" [microns $target_x] [microns $target_y] [llength $points]]

set spare_cells [dict create]
set taken [dict create]
foreach {name spec} $eco_spares {
  lassign $spec kind connections chosen
  set best ""
  set best_distance Inf
  foreach inst [[block] getInsts] {
    if {![string match spare_* [$inst getName]] || [master_base $inst] ne $kind} continue
    if {[dict exists $taken [$inst getName]] || ![unused_spare $inst]} continue
    if {$chosen ne "" && [$inst getName] ne $chosen} continue
    lassign [center $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal_eco: $name: no unused spare $kind[expr {$chosen ne "" ? " named $chosen" : ""}]"
  }
  dict set taken [$best getName] 1
  dict set spare_cells $name $best
  lassign [center $best] x y
  lappend lines [format "spare  %-14s %-10s %-28s at %.3f %.3f um, %.2f um from the target" $name $kind \
    [$best getName] [microns $x] [microns $y] [microns $best_distance]]
}
foreach line $lines {
  report_step $line
}

# Wire the patch
# Each used spare input is cut from its tie net and joined to the design net. The tie cell stays, with or without
# loads. A net that loses a pin loses its wires, so that none is left on a pin of another net. A net that only gains
# pins keeps its wires and gets a branch, which leaves its upper layers as they were.
global_route -start_incremental
set eco_nets [dict create]
set expected {}
foreach {name spec} $eco_spares {
  set inst [dict get $spare_cells $name]
  foreach {pin input} [lindex $spec 1] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "metal_eco: $name: [$inst getName] has no input $pin"
    }
    dict lappend eco_nets [[$iterm getNet] getName] tie
    $iterm disconnect
    $iterm connect [dict get $signal_nets $input]
    dict lappend eco_nets [[dict get $signal_nets $input] getName] read
    lappend expected [list [pin_name $iterm] [[dict get $signal_nets $input] getName]]
  }
  set net [odb::dbNet_create [block] ${eco_name}_$name]
  set output [output_iterm $inst]
  $output connect $net
  dict set signal_nets $name $net
  dict lappend eco_nets [$net getName] new
  lappend expected [list [pin_name $output] [$net getName]]
}
foreach move $moves {
  lassign $move from to iterm net
  $iterm disconnect
  $iterm connect [dict get $signal_nets $to]
  dict lappend eco_nets [$net getName] moved
  lappend expected [list [pin_name $iterm] [[dict get $signal_nets $to] getName]]
}
foreach kept $kept_loads {
  lassign $kept from iterm net
  lappend expected [list [pin_name $iterm] [$net getName]]
}
set rerouted {}
dict for {name roles} $eco_nets {
  set net [[block] findNet $name]
  if {[$net getWire] ne "NULL" && ([lsearch $roles tie] >= 0 || [lsearch $roles moved] >= 0)} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $name
  }
}
report_step "[dict size $eco_nets] ECO nets, [llength $rerouted] of them routed again: [join $rerouted {, }]"

# Route the changed nets
# Antennas are cured with metal alone, so the router adds no cell.
set_net_routing -layers [join $eco_layers -] [dict keys $eco_nets]
global_route -end_incremental -congestion_report_file $run_dir/reports/congestion_${eco_name}.rpt
detailed_route -output_drc $run_dir/reports/${eco_name}_drc.rpt -bottom_routing_layer [lindex $design_signal_layers 0] \
  -top_routing_layer [lindex $design_signal_layers 1] -bridge_antennas -verbose 1
set in [open $run_dir/reports/${eco_name}_drc.rpt]
set violations [regexp -all -line {^violation type} [read $in]]
close $in
report_step "router violations: $violations"
if {$violations > 0} {
  write_db $run_dir/${eco_name}_failed.odb
  error "metal_eco: $violations router violations left, see reports/${eco_name}_drc.rpt and ${eco_name}_failed.odb"
}

# Fill and check the layout
filler_placement $route_fill_cells
check_placement -verbose
global_connect
check_supplies
set antennas [check_antennas -report_file $run_dir/reports/${eco_name}_antenna.rpt]
detailed_route -check_only -output_drc $run_dir/reports/${eco_name}_check_drc.rpt \
  -bottom_routing_layer [lindex $design_signal_layers 0] -top_routing_layer [lindex $design_signal_layers 1]
set in [open $run_dir/reports/${eco_name}_check_drc.rpt]
set drc [regexp -all -line {^violation type} [read $in]]
close $in
report_step "antenna violations $antennas, router check violations $drc"

# Let a test case damage the layout
# make top-eco1-bad moves, resizes, removes and adds cells, moves a patched pin and takes the wires off a clock net
# here, which the checks must fail.
if {[info exists ::env(ECO_CASE)]} {
  report_step "reading the test case $::env(ECO_CASE)"
  source $::env(ECO_CASE)
}

# Check the cells against the start
set faults {}
set cells [cell_table]
set cell_changes [dict create added 0 removed 0 moved 0 resized 0]
dict for {name entry} $cells {
  if {![dict exists $start_cells $name]} {
    lappend faults "cell $name ([lindex $entry 0]) was added"
    dict incr cell_changes added
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {[lindex $entry 0] ne $master} {
    lappend faults "cell $name was resized from $master to [lindex $entry 0]"
    dict incr cell_changes resized
  }
  if {[lrange $entry 1 3] ne [list $x $y $orient]} {
    lappend faults [format "cell %s was moved from %.3f %.3f %s to %.3f %.3f %s" $name [microns $x] [microns $y] \
      $orient [microns [lindex $entry 1]] [microns [lindex $entry 2]] [lindex $entry 3]]
    dict incr cell_changes moved
  }
}
dict for {name entry} $start_cells {
  if {![dict exists $cells $name]} {
    lappend faults "cell $name ([lindex $entry 0]) was removed"
    dict incr cell_changes removed
  }
}

# Check every pin of the patch
foreach pair $expected {
  lassign $pair pin name
  set inst [[block] findInst [regsub {/[^/]+$} $pin {}]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [regsub {^.*/} $pin {}]]}]
  if {$iterm eq "NULL"} {
    lappend faults "patched pin $pin is missing"
  } elseif {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
    set actual [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
    lappend faults "patched pin $pin is on $actual, not on $name"
  }
}
foreach {name spec} $eco_spares {
  set net [[block] findNet ${eco_name}_$name]
  set wanted [lsort [lmap pair $expected {expr {[lindex $pair 1] eq [$net getName] ? [lindex $pair 0] : [continue]}}]]
  set actual [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
  if {$actual ne $wanted} {
    lappend faults "net [$net getName] joins [join $actual {, }], not [join $wanted {, }]"
  }
}
foreach name [dict keys $eco_nets] {
  set net [[block] findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend faults "net $name has no wire"
  }
}

# Check the routing
set wiring [check_wiring]
report_step "wiring faults $wiring, $start_wiring at the start"
if {$wiring > $start_wiring} {
  lappend faults "$wiring wiring faults against $start_wiring at the start"
}
foreach {count label} [list $antennas "antenna violations" $drc "router check violations"] {
  if {$count > 0} {
    lappend faults "$count $label"
  }
}

# Compare every net's shapes with the start
set wires [wire_table]
set shapes_before [dict create]
set shapes_after [dict create]
set layer_nets [dict create]
set changed [dict create]
foreach name [lsort -dictionary -unique [concat [dict keys $start_wires] [dict keys $wires]]] {
  set before [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : {}}]
  set after [expr {[dict exists $wires $name] ? [dict get $wires $name] : {}}]
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {0 {}}}]
    set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {0 {}}}]
    dict incr shapes_before $layer [lindex $old 0]
    dict incr shapes_after $layer [lindex $new 0]
    if {[lindex $old 1] ne [lindex $new 1]} {
      dict lappend changed $name $layer
      dict lappend layer_nets $layer $name
    }
  }
}
foreach name [dict keys $eco_nets] {
  if {![dict exists $changed $name]} {
    lappend faults "ECO net $name kept its start shapes"
  }
}

# Write the net list
set eco_lines [list "# ECO nets of $eco_name and their part in the patch"]
foreach name [lsort -dictionary [dict keys $eco_nets]] {
  lappend eco_lines [format "eco      %-40s %s" $name [join [lsort -unique [dict get $eco_nets $name]] ,]]
}
lappend eco_lines "" "# Patch" {*}$lines "" "# Nets whose shapes changed against [file tail $start], with the layers"
set clock_nets 0
set off_list 0
dict for {name layers} $changed {
  set net [[block] findNet $name]
  set type [expr {$net eq "NULL" ? "-" : [$net getSigType]}]
  set listed [dict exists $eco_nets $name]
  if {!$listed} {
    incr off_list
    if {$type eq "CLOCK"} {
      incr clock_nets
    }
  }
  lappend eco_lines [format "changed  %-40s %-7s %-8s %s" $name $type [expr {$listed ? "eco" : "not eco"}] \
    [join $layers " "]]
}
set net_summary [format "%d ECO nets, %d nets changed, %d of them ECO nets and %d not (%d of those on clocks)" \
  [dict size $eco_nets] [dict size $changed] [expr {[dict size $changed] - $off_list}] $off_list $clock_nets]
lappend eco_lines "" "summary: $net_summary"
set out [open $run_dir/reports/${eco_name}_nets.txt w]
puts $out [join $eco_lines \n]
close $out
report_step $net_summary

# Write the layer list
set layer_lines [list [format "%-6s %8s %10s %10s" layer changed "shapes at" "shapes"] \
  [format "%-6s %8s %10s %10s" "" nets start now]]
set changed_layers {}
set kept_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  set name [$layer getName]
  set count [expr {[dict exists $layer_nets $name] ? [llength [dict get $layer_nets $name]] : 0}]
  lappend layer_lines [format "%-6s %8d %10d %10d" $name $count \
    [expr {[dict exists $shapes_before $name] ? [dict get $shapes_before $name] : 0}] \
    [expr {[dict exists $shapes_after $name] ? [dict get $shapes_after $name] : 0}]]
  if {$count > 0} {
    lappend changed_layers $name
  } else {
    lappend kept_layers $name
  }
}
set cell_summary [format "cells, fill included: %d added, %d removed, %d moved, %d resized" \
  {*}[lmap key {added removed moved resized} {dict get $cell_changes $key}]]
lappend layer_lines "" "summary: changed layers [join $changed_layers { }]" \
  "summary: unchanged layers [join $kept_layers { }]" "summary: $cell_summary"
set out [open $run_dir/reports/${eco_name}_layers.txt w]
puts $out [join $layer_lines \n]
close $out
report_step "changed layers [join $changed_layers { }]; unchanged [join $kept_layers { }]"
report_step $cell_summary

# Stop on any fault
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "metal_eco: $fault"
  }
  write_db $run_dir/${eco_name}_failed.odb
  error "metal_eco: [llength $faults] faults, the layout is kept as ${eco_name}_failed.odb"
}
report_step "every cell in its start place and master, every patched pin on its net"
save_stage final
