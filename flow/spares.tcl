# Spare cells

source flow/common.tcl

open_stage grid slow 0

# Find a cluster's masters and measure it
proc read_cluster {row_lists} {
  global db spares_vt
  set cluster {}
  set tie_kind ""
  foreach row_cells $row_lists {
    set row {}
    foreach {kind base} $row_cells {
      set name ${base}_ASAP7_75t_$spares_vt
      set master [$db findMaster $name]
      if {$master eq "NULL" || [string match *xp* $base]} {
        error "spares: $name is not a master the cluster can use"
      }
      if {[string match TIE* $base]} {
        set tie_kind $kind
      }
      lappend row [list $kind $master]
    }
    lappend cluster $row
  }
  if {$tie_kind eq ""} {
    error "spares: the cluster holds no tie cell"
  }
  set cluster_width 0
  foreach row $cluster {
    set width 0
    foreach cell $row {
      incr width [[lindex $cell 1] getWidth]
    }
    set cluster_width [expr {max($cluster_width, $width)}]
  }
  return [list $cluster $tie_kind $cluster_width]
}

set db [ord::get_db]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
lassign [read_cluster [list $spares_bottom_row $spares_top_row]] cluster tie_kind cluster_width
set cluster_rows [llength $cluster]
report_step [format "cluster of %d cells in %d rows, %.3f um wide" [llength [concat {*}$cluster]] $cluster_rows \
  [microns $cluster_width]]

# Collect the row pieces by height
set rows [dict create]
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Collect what the clusters must keep clear of
# Placed cells (taps, end caps, macros), every placement blockage, and the supply shapes on the layers where the
# straps drop their via stacks to the rails.
set obstacles {}
foreach inst [[block] getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set strap_layers {}
foreach name $spares_strap_layers {
  lappend strap_layers [[$db getTech] findLayer $name]
}
foreach net [[block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ni $strap_layers} continue
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
report_step "[llength $obstacles] obstacles"

# List the free spans of one row
proc free_spans {y} {
  global rows obstacles row_height
  set spans {}
  foreach piece [dict get $rows $y] {
    lassign $piece x1 x2
    set pieces [list [list $x1 $x2]]
    foreach obstacle $obstacles {
      lassign $obstacle ox1 oy1 ox2 oy2
      if {$oy2 <= $y || $oy1 >= $y + $row_height} continue
      set cut {}
      foreach span $pieces {
        lassign $span sx1 sx2
        if {$ox2 <= $sx1 || $ox1 >= $sx2} {
          lappend cut $span
          continue
        }
        if {$ox1 > $sx1} {
          lappend cut [list $sx1 $ox1]
        }
        if {$ox2 < $sx2} {
          lappend cut [list $ox2 $sx2]
        }
      }
      set pieces $cut
    }
    lappend spans {*}$pieces
  }
  return $spans
}

# Intersect two lists of spans
proc common_spans {a b} {
  set result {}
  foreach first $a {
    foreach second $b {
      set x1 [expr {max([lindex $first 0], [lindex $second 0])}]
      set x2 [expr {min([lindex $first 1], [lindex $second 1])}]
      if {$x2 > $x1} {
        lappend result [list $x1 $x2]
      }
    }
  }
  return $result
}

# Find the nearest legal x in a list of spans
# The result lies on the site grid and leaves the whole width inside one span, or is empty.
proc nearest_x {spans target width} {
  global site_width core_x
  set best ""
  foreach span $spans {
    lassign $span x1 x2
    set low [expr {$core_x + (($x1 - $core_x + $site_width - 1) / $site_width) * $site_width}]
    set high [expr {$core_x + (($x2 - $width - $core_x) / $site_width) * $site_width}]
    if {$high < $low} continue
    set x [expr {$core_x + (($target - $core_x) / $site_width) * $site_width}]
    set x [expr {min(max($x, $low), $high)}]
    if {$best eq "" || abs($x - $target) < abs($best - $target)} {
      set best $x
    }
  }
  return $best
}

# Lay the grid over the core
set core [[block] getCoreArea]
set core_x [$core xMin]
lassign $spares_pitch pitch_x pitch_y
lassign $spares_origin origin_x origin_y
lassign $spares_search search_x search_y
set grid_x {}
for {set x [dbu $origin_x]} {$x <= [$core xMax]} {incr x [dbu $pitch_x]} {
  if {$x >= [$core xMin]} {
    lappend grid_x $x
  }
}
set grid_y {}
for {set y [dbu $origin_y]} {$y <= [$core yMax]} {incr y [dbu $pitch_y]} {
  if {$y >= [$core yMin]} {
    lappend grid_y $y
  }
}
set heights [lsort -integer [dict keys $rows]]
report_step [format "grid of %d by %d points at a pitch of %.3f by %.3f um" [llength $grid_x] [llength $grid_y] \
  $pitch_x $pitch_y]

# Place each cluster at the nearest legal spot to its grid point
# A point with no legal spot within the search window gets no cluster. Clusters are named by their grid column and
# row, counted from first_row.
proc place_clusters {cluster tie_kind cluster_width grid_x grid_y search_x search_y first_row} {
  global rows heights obstacles row_height
  set cluster_rows [llength $cluster]
  set placed {}
  set skipped 0
  set row_index $first_row
  foreach gy $grid_y {
    set column_index 0
    foreach gx $grid_x {
      set best ""
      foreach y $heights {
        set center_y [expr {$y + $cluster_rows * $row_height / 2}]
        if {abs($center_y - $gy) > [dbu $search_y]} continue
        set spans [free_spans $y]
        for {set i 1} {$i < $cluster_rows} {incr i} {
          set next [expr {$y + $i * $row_height}]
          set spans [expr {[dict exists $rows $next] ? [common_spans $spans [free_spans $next]] : {}}]
        }
        set x [nearest_x $spans [expr {$gx - $cluster_width / 2}] $cluster_width]
        if {$x eq "" || abs($x + $cluster_width / 2 - $gx) > [dbu $search_x]} continue
        set cost [expr {abs($x + $cluster_width / 2 - $gx) + abs($center_y - $gy)}]
        if {$best eq "" || $cost < [lindex $best 2]} {
          set best [list $x $y $cost]
        }
      }
      if {$best eq ""} {
        incr skipped
        incr column_index
        continue
      }
      lassign $best x0 y0

      # Place the cluster's rows in the rows' own orientation
      set prefix spare_${column_index}_${row_index}
      set cells {}
      for {set offset 0} {$offset < $cluster_rows} {incr offset} {
        set y [expr {$y0 + $offset * $row_height}]
        set orientation [lindex [dict get $rows $y] 0 2]
        set x $x0
        foreach cell [lindex $cluster $offset] {
          lassign $cell kind master
          set inst [odb::dbInst_create [block] $master ${prefix}_$kind]
          $inst setOrient $orientation
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          incr x [$master getWidth]
          lappend cells $inst
          if {$kind eq $tie_kind} {
            set tie $inst
          }
        }
      }

      # Tie every input to the cluster's tie cell and leave the outputs open
      set tie_net [odb::dbNet_create [block] ${prefix}_low]
      foreach inst $cells {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || ($inst eq $tie && [$iterm isOutputSignal])} {
            $iterm connect $tie_net
          }
        }
      }
      lappend obstacles [list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_rows * $row_height}]]
      lappend placed [list $prefix $cells]
      incr column_index
    }
    incr row_index
  }
  return [list $placed $skipped]
}

lassign [place_clusters $cluster $tie_kind $cluster_width $grid_x $grid_y $search_x $search_y 0] placed skipped
report_step "placed [llength $placed] clusters, $skipped grid points without a legal spot"
if {[llength $placed] == 0} {
  error "spares: no cluster found a legal spot"
}
set points [expr {[llength $grid_x] * [llength $grid_y]}]

# Place the smaller clusters along the update-port strips
# The strips are the rows between the core's edges and the blocks, and their clusters sit on one grid row along the
# middle of each strip. They take the grid's row numbers after its last row, the south strip first.
set strip_placed {}
set strip_summary {}
if {[info exists spares_strip_pitch]} {
  lassign [read_cluster [list $spares_strip_bottom_row $spares_strip_top_row]] strip_cluster strip_tie_kind \
    strip_width
  set south [$core yMax]
  set north [$core yMin]
  foreach inst [find_blocks *] {
    set south [expr {min($south, [[$inst getBBox] yMin])}]
    set north [expr {max($north, [[$inst getBBox] yMax])}]
  }
  set strip_y [list [expr {([$core yMin] + $south) / 2}] [expr {($north + [$core yMax]) / 2}]]
  set strip_x {}
  for {set x [dbu $spares_strip_origin]} {$x <= [$core xMax]} {incr x [dbu $spares_strip_pitch]} {
    if {$x >= [$core xMin]} {
      lappend strip_x $x
    }
  }
  report_step [format "strip cluster of %d cells in %d rows, %.3f um wide, %d points along each strip" \
    [llength [concat {*}$strip_cluster]] [llength $strip_cluster] [microns $strip_width] [llength $strip_x]]
  lassign [place_clusters $strip_cluster $strip_tie_kind $strip_width $strip_x $strip_y {*}$spares_strip_search \
    [llength $grid_y]] strip_placed strip_skipped
  report_step "placed [llength $strip_placed] strip clusters, $strip_skipped strip points without a legal spot"
  incr points [expr {[llength $strip_y] * [llength $strip_x]}]
  lappend strip_summary [format "strip clusters %d of %d points, pitch %.3f um, origin %.3f um, search %.3f by\
    %.3f um, strips centered at y = %.3f and %.3f um" [llength $strip_placed] \
    [expr {[llength $strip_y] * [llength $strip_x]}] $spares_strip_pitch $spares_strip_origin {*}$spares_strip_search \
    {*}[lmap y $strip_y {microns $y}]]
}
lappend placed {*}$strip_placed
global_connect

# Find the cluster centers
set centers {}
foreach entry $placed {
  set x1 Inf
  set y1 Inf
  set x2 -Inf
  set y2 -Inf
  foreach inst [lindex $entry 1] {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  lappend centers [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# Measure the reach of the field over the rows
# Each row is sampled every micron, and each sample is taken to its nearest cluster center. The limit holds within the
# band that spares_reach_scope names.
lassign [reach_band $spares_reach_scope] band_low band_high
set worst {all {0 {}} band {0 {}}}
dict for {y pieces} $rows {
  set sample_y [expr {$y + $row_height / 2}]
  set keys [expr {$sample_y >= $band_low && $sample_y <= $band_high ? {all band} : {all}}]
  foreach piece $pieces {
    lassign $piece x1 x2
    for {set x $x1} {$x <= $x2} {incr x [dbu 1.0]} {
      set nearest Inf
      foreach center $centers {
        set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $sample_y)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      foreach key $keys {
        if {$nearest > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $nearest [list $x $sample_y]]
        }
      }
    }
  }
}

# Sum the field
set kinds [dict create]
set spare_area 0
set cell_area 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    dict incr kinds [$master getName]
  }
}
set spare_count [tcl::mathop::+ {*}[dict values $kinds]]

# Write the field
set lines [list "# name master x_um y_um orientation"]
foreach entry $placed {
  foreach inst [lindex $entry 1] {
    lassign [$inst getLocation] x y
    lappend lines [format "%-22s %-22s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] [microns $x] \
      [microns $y] [$inst getOrient]]
  }
}
set summary {}
lappend summary [format "clusters %d of %d grid points, %d cells" [llength $placed] $points $spare_count]
dict for {name count} $kinds {
  lappend summary [format "  %-22s %d" $name $count]
}
lappend summary [format "area %.2f um2, %.2f%% of %.1f um2 of standard cells before placement (taps and spares\
  included)" $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
lappend summary [format "pitch %.3f by %.3f um, origin %.3f %.3f um, search %.3f by %.3f um" $pitch_x $pitch_y \
  $origin_x $origin_y $search_x $search_y]
lappend summary {*}$strip_summary
foreach {key label} [list band "rows in the $spares_reach_scope" all "all rows"] {
  lassign [dict get $worst $key] distance point
  lappend summary [format "worst distance from %s to the nearest cluster %.2f um at (%.2f, %.2f) um" $label \
    [microns $distance] {*}[lmap value $point {microns $value}]]
}
set out [open $run_dir/reports/spares.txt w]
puts $out [join $lines \n]
puts $out ""
puts $out [join [lmap line $summary {string cat "summary: " $line}] \n]
close $out
foreach line $summary {
  report_step $line
}

save_stage spares
