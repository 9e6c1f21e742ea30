# Cell mix, clock gating and layer check

source flow/common.tcl

# Open the database
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$run_dir/place.odb"}]
read_db $database
puts "checking $database"

set passed 0
set failed 0

proc result {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

# Count standard cells by threshold voltage
# Taps, fill and decap cells carry no logic and stay out of the count, and so do the unused spares.
set vt_counts {L 0 R 0 SL 0}
set physical 0
set spares 0
set unknown {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} continue
  if {[regexp {WELLTAP|SPACER|ENDCAP|ANTENNA} $type] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  if {[spare_cell $inst]} {
    incr spares
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
    dict incr vt_counts $tag
  } else {
    lappend unknown [$master getName]
  }
}
set slvt_max_pct 32.0
set cells [expr {[dict get $vt_counts L] + [dict get $vt_counts R] + [dict get $vt_counts SL] + [llength $unknown]}]
set slvt_pct [expr {$cells ? 100.0 * [dict get $vt_counts SL] / $cells : 0.0}]
result [expr {$cells > 0 && $slvt_pct <= $slvt_max_pct && [llength $unknown] == 0}] "vt mix" \
  [format "SLVT %d of %d cells (%.1f%%, at most %.0f%%), LVT %d, RVT %d, %d physical cells and %d spares left out%s" \
    [dict get $vt_counts SL] $cells $slvt_pct $slvt_max_pct [dict get $vt_counts L] [dict get $vt_counts R] \
    $physical $spares [expr {[llength $unknown] ? ", no Vt for [lrange [lsort -unique $unknown] 0 4]" : ""}]]

# Hold a grade's own SLVT budget, where it sets one
if {[info exists check_slvt_budget]} {
  result [expr {$cells > 0 && $slvt_pct <= $check_slvt_budget}] "slvt budget" \
    [format "SLVT %.1f%% of cells, at most %.0f%% in the %s MHz grade" $slvt_pct $check_slvt_budget $grade]
}

# Find a gate held open by a tie cell
proc enable_tied {gate} {
  set net [[$gate findITerm ENA] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Trace a clock pin back to a gate or a port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return [list open ""]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return [list open [$net getName]]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list [expr {[enable_tied $driver] ? "tied" : "gate"}] [$driver getName]]
    }
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      return [list other $master]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list open "depth"]
}

# Check the share of gated flops
# An unused spare flop has its clock tied low and is counted apart. A spare flop that an ECO connected counts as a
# design flop, so its clock must come from a gate or a port.
set flops 0
set spare_flops 0
set sources {gate 0 tied 0 port 0 other 0 open 0}
set gates {}
set ungated {}
set strays {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ASYNC_DFF)} $master]} continue
  if {[spare_cell $inst]} {
    incr spare_flops
    continue
  }
  incr flops
  lassign [clock_source [$inst findITerm CLK]] kind name
  dict incr sources $kind
  switch $kind {
    gate {dict incr gates $name}
    port {dict incr ungated $name}
    tied {dict incr ungated "tied gate $name"}
    default {lappend strays "[$inst getName] ($kind $name)"}
  }
}
set gated_min_pct 85.0
set gated_pct [expr {$flops ? 100.0 * [dict get $sources gate] / $flops : 0.0}]
set ungated_text [join [lmap {source count} $ungated {format "%d on %s" $count $source}] ", "]
result [expr {$flops > 0 && $gated_pct >= $gated_min_pct && [llength $strays] == 0}] "gated flops" \
  [format "%d of %d flops behind %d clock gates (%.1f%%, at least %.0f%%), ungated %s%s, %d spare flops left out" \
    [dict get $sources gate] $flops [dict size $gates] $gated_pct $gated_min_pct \
    [expr {$ungated_text eq "" ? "none" : $ungated_text}] \
    [expr {[llength $strays] ? ", [llength $strays] on other drivers, first: [lindex $strays 0]" : ""}] $spare_flops]

# Read the layer limit of the level
set limits [open signoff/$level.limits.toml]
set top_layer_name ""
set section ""
while {[gets $limits line] >= 0} {
  regexp {^\[([^\]]+)\]} $line -> section
  if {$section eq "routing"} {
    regexp {^top_layer\s*=\s*"(\w+)"} $line -> top_layer_name
  }
}
close $limits
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer $top_layer_name]
if {$top_layer eq "NULL"} {
  puts "FAIL routing limit: no top_layer under \[routing\] in signoff/$level.limits.toml"
  exit 1
}
set top_level [$top_layer getRoutingLevel]

# Check the clock layer setting
set clock_layer [$tech findLayer [lindex $design_clock_layers 1]]
result [expr {$clock_layer ne "NULL" && [$clock_layer getRoutingLevel] <= $top_level}] "clock layers" \
  "clock nets on [join $design_clock_layers -], limit $top_layer_name"

# Check every routed wire
set decoder [odb::dbWireDecoder]
set routed 0
set nets 0
set high {}
set highest_level 0
set highest_name none
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  incr nets
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer eq "NULL"} continue
    set level_used [$layer getRoutingLevel]
    if {$level_used > $highest_level} {
      set highest_level $level_used
      set highest_name [$layer getName]
    }
    if {$level_used > $top_level} {
      lappend high "[$net getName] on [$layer getName]"
      break
    }
  }
}
set first [expr {[llength $high] ? ", first: [lindex $high 0]" : ""}]
result [expr {[llength $high] == 0}] "wire layers" \
  "[llength $high] of $routed routed nets above $top_layer_name, highest $highest_name ($nets signal and clock nets)$first"

# Print the verdict
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
