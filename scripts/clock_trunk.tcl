# Ungated clock trunk and idle estimate

source flow/common.tcl

set database $::env(DATABASE)
set report_file $::env(REPORT)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

read_timing_views typical
read_db $database
read_constraints
set_wire_values
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  set wires "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# Sort cells by their role in the clock network
proc kind_of {master} {
  switch -glob -- $master {
    ICG* { return gate }
    BUF* - HB* - INV* - CKINV* { return buffer }
    DFF* - SDF* - DHL* - DLL* - ASYNC* { return flop }
    fake* { return macro }
    cse_slice { return block }
    default { return other }
  }
}

# Walk the clock net
# Each entry of the queue is a net and the branch it belongs to: "root" for the ungated trunk, else the gate's name.
# Start from every clock port
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [[block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock trunk: no net on the clock port [get_full_name $source]"
    }
    lappend clock_nets [$bterm getNet]
  }
}
set clock_nets [lsort -unique $clock_nets]
set queue [lmap net $clock_nets {list $net root 0}]
set trunk {}
set gates {}
set sinks [dict create]
set depth_of [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net branch depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set kind [kind_of $master]
    switch $kind {
      buffer {
        set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        set out_net [$output getNet]
        if {$out_net eq "NULL"} continue
        if {$branch eq "root"} {
          set loads [lmap term [$out_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
          set load_kinds [dict create]
          foreach load $loads {
            dict incr load_kinds [kind_of [[[$load getInst] getMaster] getName]]
          }
          lappend trunk [list [$inst getName] $master [expr {$depth + 1}] [llength $loads] $load_kinds]
        }
        lappend queue [list $out_net $branch [expr {$depth + 1}]]
      }
      gate {
        set gclk [$inst findITerm GCLK]
        lappend gates [list [$inst getName] $branch [expr {$depth + 1}]]
        if {[$gclk getNet] ne "NULL"} {
          lappend queue [list [$gclk getNet] [$inst getName] [expr {$depth + 1}]]
        }
        dict incr sinks "$branch gate"
      }
      default {
        dict incr sinks "$branch $kind"
      }
    }
  }
}

# Give each trunk buffer its reason
# A buffer that drives one buffer or gate alone lengthens a path and is there to balance. One that the root-gate move
# placed is named for it. The rest share out the load.
proc trunk_reason {name loads load_kinds} {
  if {[string match clkbuf_root_gate_* $name]} {
    return "root-gate move"
  }
  if {$loads == 1 && ![dict exists $load_kinds flop] && ![dict exists $load_kinds macro]} {
    return "balancing"
  }
  if {[string match delaybuf* $name]} {
    return "balancing"
  }
  return "fanout"
}

# Sort the gates by what drives them
set root_gate_names [lmap name $cts_root_gates {string map {. /} $name}]
set parents [dict create]
foreach gate $gates {
  lassign $gate name branch depth
  set parent $branch
  foreach root $cts_root_gates {
    if {$branch eq $root} {
      set parent $root
    }
  }
  if {$parent ne "root" && $parent ni $cts_root_gates} {
    set parent "another gate ($parent)"
  }
  dict lappend parents $parent $name
}

# Estimate idle power
# No input moves and every gate's output is held, so only the trunk, the gates' clock pins and the ungated flops
# switch. Each gate's output, each register's output and each input other than the clocks is set still.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    set_power_activity -input_ports $port -activity 0 -duty 0
  }
}
foreach gate $gates {
  set_power_activity -pins [get_pins [lindex $gate 0]/GCLK] -activity 0 -duty 0
}
set_power_activity -pins [get_pins -of_objects [all_registers -cells] -filter "direction == output"] -activity 0 -duty 0
set scene [sta::cmd_scene]
set trunk_names [lmap entry $trunk {lindex $entry 0}]
set groups [dict create trunk {0 0 0} gates {0 0 0} flops {0 0 0} other {0 0 0}]
set trunk_set [dict create]
foreach name $trunk_names {
  dict set trunk_set $name 1
}
set gate_set [dict create]
foreach gate $gates {
  if {[lindex $gate 1] eq "root"} {
    dict set gate_set [lindex $gate 0] 1
  }
}
proc clock_net_root_flops {} {
  global trunk_set clock_nets
  set flops [dict create]
  set nets $clock_nets
  foreach name [dict keys $trunk_set] {
    set inst [[block] findInst $name]
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend nets [$term getNet]
      }
    }
  }
  foreach net $nets {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[kind_of [[$inst getMaster] getName]] eq "flop"} {
        dict set flops [$inst getName] 1
      }
    }
  }
  return $flops
}
set flop_set [clock_net_root_flops]
set leakage 0.0
set macro_leakage 0.0
set trunk_power [dict create]
set trunk_internal 0.0
set trunk_switching 0.0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} continue
  set cell [sta::find_instance $name]
  if {$cell eq "NULL" || $cell eq ""} {
    error "clock trunk: no timing instance for $name"
  }
  lassign [sta::instance_power $cell $scene] internal switching leak total
  if {$master in $macro_masters} {
    set macro_leakage [expr {$macro_leakage + $total}]
    continue
  }
  set leakage [expr {$leakage + $leak}]
  set dynamic [expr {$internal + $switching}]
  if {[dict exists $trunk_set $name]} {
    set group trunk
  } elseif {[dict exists $gate_set $name]} {
    set group gates
  } elseif {[dict exists $flop_set $name]} {
    set group flops
  } else {
    set group other
  }
  if {$group eq "trunk"} {
    dict set trunk_power $name $dynamic
    set trunk_internal [expr {$trunk_internal + $internal}]
    set trunk_switching [expr {$trunk_switching + $switching}]
  }
  lassign [dict get $groups $group] count power
  dict set groups $group [list [expr {$count + 1}] [expr {$power + $dynamic}]]
}

# Write the report
set lines {}
lappend lines "clock trunk of $level-$revision: $database, wires by $wires, typical corner"
lappend lines ""
lappend lines "idle power estimate (clock running, every gate off, inputs still):"
set total $leakage
foreach group {trunk gates flops other} label {"trunk buffers" "gates on the trunk" "ungated flops" "other switching"} {
  lassign [dict get $groups $group] count power
  set total [expr {$total + $power}]
  lappend lines [format "  %-22s %6d cells %9.1f uW" $label $count [expr {1e6 * $power}]]
}
lappend lines [format "  %-22s %6s       %9.1f uW" "leakage" "" [expr {1e6 * $leakage}]]
lappend lines [format "  %-22s %6s       %9.1f uW" "standard cells" "" [expr {1e6 * $total}]]
lappend lines [format "  %-22s %6s       %9.1f uW" "memories, left out" "" [expr {1e6 * $macro_leakage}]]
set reason_power [dict create]
foreach entry $trunk {
  lassign $entry name master depth loads load_kinds
  set reason [trunk_reason $name $loads $load_kinds]
  if {![dict exists $reason_power $reason]} {
    dict set reason_power $reason 0.0
  }
  dict set reason_power $reason [expr {[dict get $reason_power $reason] + [dict get $trunk_power $name]}]
}
lappend lines [format "  trunk buffers, internal %9.1f uW, switching of their nets (wires and loads) %.1f uW" \
  [expr {1e6 * $trunk_internal}] [expr {1e6 * $trunk_switching}]]
foreach {reason watts} $reason_power {
  lappend lines [format "  trunk buffers, %-12s %9.1f uW" $reason [expr {1e6 * $watts}]]
}
lappend lines ""
set reasons [dict create]
foreach entry $trunk {
  lassign $entry name master depth loads load_kinds
  dict incr reasons [trunk_reason $name $loads $load_kinds]
}
set points {}
foreach gate $gates {
  if {[lindex $gate 1] ne "root"} continue
  lappend points [[[block] findInst [lindex $gate 0]] getLocation]
}
if {[llength $points] > 0} {
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set distance [expr {[tcl::mathop::+ {*}[lmap point $points {
    expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}}]] / double([llength $points])}]
  lappend lines [format "gates on the trunk: %d, centred at (%.1f, %.1f) um, %.1f um from the centre on average" \
    [llength $points] [expr {$cx / [[block] getDbUnitsPerMicron]}] [expr {$cy / [[block] getDbUnitsPerMicron]}] [expr {$distance / [[block] getDbUnitsPerMicron]}]]
}
lappend lines "ungated trunk: [llength $trunk] buffers ([join [lmap {reason count} $reasons {format "%d %s" $count $reason}] ", "])"
lappend lines [format "  %-32s %-20s %5s %5s %7s  %-14s %s" buffer cell depth loads uW reason "loads by kind"]
foreach entry $trunk {
  lassign $entry name master depth loads load_kinds
  lappend lines [format "  %-32s %-20s %5d %5d %7.1f  %-14s %s" $name $master $depth $loads [expr {1e6 * [dict get $trunk_power $name]}] \
    [trunk_reason $name $loads $load_kinds] [join [lmap {kind count} $load_kinds {format "%s %d" $kind $count}] ", "]]
}
set modules [dict create]
foreach name [dict keys $flop_set] {
  set parts [split [string map {/ .} $name] .]
  set module [expr {[llength $parts] > 1 ? [join [lrange $parts 0 end-1] .] : "(top)"}]
  regsub -all {\\?\[[0-9]+\\?\]} $module {[*]} module
  dict incr modules $module
}
lappend lines ""
lappend lines "ungated flops by module: [dict size $flop_set]"
foreach module [lsort [dict keys $modules]] {
  lappend lines [format "  %-50s %5d" $module [dict get $modules $module]]
}
lappend lines ""
lappend lines "sinks by branch:"
foreach key [lsort [dict keys $sinks]] {
  lappend lines [format "  %-40s %6d" $key [dict get $sinks $key]]
}
lappend lines ""
lappend lines "clock gates by what drives them:"
foreach parent [lsort [dict keys $parents]] {
  set names [lsort -dictionary [dict get $parents $parent]]
  lappend lines "  $parent: [llength $names]"
  foreach name $names {
    lappend lines "    $name"
  }
}
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join [lrange $lines 0 [expr {[llength $trunk] + 12}]] \n]
