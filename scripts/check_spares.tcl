# Spare field check

source flow/common.tcl

# Open the layout and the placed field
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$run_dir/final.odb"}]
set field_file [expr {[info exists ::env(SPARES_FIELD)] ? $::env(SPARES_FIELD) : "$run_dir/reports/spares.txt"}]
read_db $database
puts "checking $database against $field_file"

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

proc first {names} {
  return [expr {[llength $names] ? ", first: [lrange $names 0 2]" : ""}]
}

# Read the field
# Every line is a spare, a summary line, a comment or blank, and any other line stops the check.
if {![file readable $field_file]} {
  puts "FAIL field list: $field_file is missing"
  exit 1
}
set in [open $field_file]
set field [dict create]
foreach line [split [read $in] \n] {
  if {[regexp {^\s*(#|summary:|$)} $line]} continue
  if {![regexp {^(spare_\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)$} $line -> name master x y orientation]} {
    close $in
    puts "FAIL field list: $field_file has a line that is not a spare: $line"
    exit 1
  }
  dict set field $name [list $master [dbu $x] [dbu $y] $orientation]
}
close $in
if {[dict size $field] == 0} {
  puts "FAIL field list: $field_file lists no spare"
  exit 1
}
puts "field list: [dict size $field] spares in $field_file"

# Check that every spare stands where the spares stage put it
set missing {}
set changed {}
set moved {}
set loose {}
dict for {name entry} $field {
  lassign $entry master x y orientation
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed "$name ([[$inst getMaster] getName], listed $master)"
  }
  lassign [$inst getLocation] at_x at_y
  if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orientation} {
    lappend moved [format "%s (%.3f %.3f %s, listed %.3f %.3f %s)" $name [microns $at_x] [microns $at_y] \
      [$inst getOrient] [microns $x] [microns $y] $orientation]
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend loose "$name ([$inst getPlacementStatus])"
  }
}
set unlisted {}
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $field [$inst getName]]} {
    lappend unlisted [$inst getName]
  }
}
set count [dict size $field]
result [expr {[llength $missing] == 0 && [llength $changed] == 0}] "spares present" \
  "[expr {$count - [llength $missing]}] of $count listed spares in the layout, [llength $missing] removed, [llength \
  $changed] with another master[first [concat $missing $changed]]"
result [expr {[llength $moved] == 0}] "spares in place" \
  "[llength $moved] of $count moved or turned[first $moved]"
result [expr {[llength $loose] == 0}] "spares fixed" "[llength $loose] of $count not FIRM[first $loose]"
result [expr {[llength $unlisted] == 0}] "spares listed" \
  "[llength $unlisted] cells with the spare_ prefix that the field does not list[first $unlisted]"

# Check the ties
# An unused spare reads its own cluster's tie on every input. A spare whose output an ECO connected is a design cell.
set used {}
set untied {}
set inputs 0
dict for {name entry} $field {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} continue
  if {![spare_cell $inst]} {
    lappend used $name
    continue
  }
  regexp {^(spare_\d+_\d+)_} $name -> cluster
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    incr inputs
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        set driver [$other getInst]
        if {[$other isOutputSignal] && [string match TIE* [[$driver getMaster] getName]] &&
            [string match ${cluster}_* [$driver getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend untied "$name/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $untied] == 0}] "spare inputs tied" \
  "[expr {$inputs - [llength $untied]}] of $inputs inputs of unused spares on their cluster's tie, [llength $used]\
  spares used by ECOs[first $untied][expr {[llength $used] ? ", used: [lrange $used 0 4]" : ""}]"

# Sum the field
# Standard-cell area counts cells, taps and ties, as the utilization does, and leaves fill and decap out.
set kinds [dict create]
set spare_area 0.0
set cell_area 0.0
set clusters [dict create]
set design_cells {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master getType] eq "CORE_SPACER" || [regexp {FILL|DECAP} [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[spare_cell $inst]} {
    set spare_area [expr {$spare_area + $area}]
    dict incr kinds [$master getName]
    regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster
    dict lappend clusters $cluster [$inst getBBox]
  } elseif {![regexp {WELLTAP|ENDCAP|ANTENNA} [$master getType]]} {
    lappend design_cells $inst
  }
}
lassign $spares_share_range share_low share_high
set share [expr {100.0 * $spare_area / $cell_area}]
result [expr {$share >= $share_low && $share <= $share_high}] "field share" \
  [format "%d unused spares of %.2f um2, %.2f%% of %.1f um2 of standard cells (%.1f%% to %.1f%%)" \
    [tcl::mathop::+ 0 {*}[dict values $kinds]] $spare_area $share $cell_area $share_low $share_high]
dict for {master number} $kinds {
  puts [format "field: %-22s %d" $master $number]
}

# Measure the reach
# Each design cell is taken from its center to the nearest cluster center that still holds an unused spare. The limit
# holds within the band that spares_reach_scope names.
set centers {}
dict for {cluster boxes} $clusters {
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend centers [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}
lassign [reach_band $spares_reach_scope] band_low band_high
set worst {band {0 none} all {0 none}}
set in_band 0
foreach inst $design_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest Inf
  foreach center $centers {
    set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  set keys all
  if {$y >= $band_low && $y <= $band_high} {
    lappend keys band
    incr in_band
  }
  foreach key $keys {
    if {$nearest > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $nearest [$inst getName]]
    }
  }
}
lassign [dict get $worst band] band_distance band_cell
lassign [dict get $worst all] all_distance all_cell
set reached [expr {[llength $centers] > 0 && $in_band > 0 && [microns $band_distance] <= $spares_reach_limit}]
result $reached "field reach" \
  [format "%d clusters, every one of %d cells in the %s within %.2f um of one (at most %.1f, farthest %s), all %d\
    cells within %.2f um (farthest %s)" [llength $centers] $in_band $spares_reach_scope [microns $band_distance] \
    $spares_reach_limit $band_cell [llength $design_cells] [microns $all_distance] $all_cell]

# Print the verdict
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
