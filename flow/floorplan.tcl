# Floorplan

source flow/common.tcl

# Read the netlist
read_physical
read_timing_views slow
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$run_dir/$design_netlist_name"}]
read_verilog $netlist
link_design $level
read_constraints
report_step "read $netlist"

# Make the outline, rows and tracks
lassign $floorplan_die die_lx die_ly die_ux die_uy
lassign $floorplan_core_margin margin_x margin_y
set site_width 0.054
set row_height 0.27
set core_lx [expr {$die_lx + $margin_x}]
set core_ly [expr {$die_ly + $margin_y}]
set core_ux [expr {$core_lx + [snap [expr {$die_ux - $margin_x - $core_lx}] $site_width]}]
set core_uy [expr {$core_ly + [snap [expr {$die_uy - $margin_y - $core_ly}] $row_height]}]
initialize_floorplan -die_area $floorplan_die -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site
source $platform_dir/openRoad/make_tracks.tcl
report_step "core [format {%.3f %.3f %.3f %.3f} $core_lx $core_ly $core_ux $core_uy]"

proc width_of {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Place a block on a grid
proc place_block {inst x y orientation grid_x grid_y} {
  global core_lx core_ly
  set x [expr {$core_lx + [snap [expr {$x - $core_lx}] $grid_x]}]
  set y [expr {ceil($y / $grid_y - 1e-6) * $grid_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  report_step "placed [$inst getName] ([[$inst getMaster] getName]) at [format {%.3f %.3f} $x $y] $orientation"
}

# Place every signal pin from the pin file
# Both revisions read the same file, so that their pins match. Deriving the pins runs the placement below instead,
# for the pin file's generator.
set derive_pins [expr {[info exists ::env(DERIVE_PINS)] && $::env(DERIVE_PINS)}]
set pin_file views/$level.pins

proc place_pin_file {file} {
  set in [open $file]
  set placed 0
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name layer x1 y1 x2 y2]} {
      error "floorplan: $file has a line that is not a pin: $line"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed
  }
  close $in
  set open {}
  foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
      lappend open [$bterm getName]
    }
  }
  if {[llength $open] > 0} {
    error "floorplan: $file leaves [llength $open] ports without a pin: [lrange $open 0 9]"
  }
  report_step "placed $placed pins from $file"
}

# Reserve rows for hold buffers
# A partial blockage holds global placement to part of the rows in front of a pin edge.
proc keep_out {x1 y1 x2 y2} {
  global floorplan_keepout_density
  set blockage [odb::dbBlockage_create [block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setMaxDensity $floorplan_keepout_density
}

proc bounds_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Match ports by name
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

lassign $floorplan_pin_layers pin_layer_h pin_layer_v

if {$level eq "cse_slice"} {

  # Find the memories
  set shadow [find_blocks fakeram_256x128 $floorplan_shadow_pattern]
  set last_exported [find_blocks fakeram_256x128 $floorplan_last_exported_pattern]
  set west_pair [find_blocks fakeregfile_128x64 $floorplan_west_pair_pattern]
  set east_pair [find_blocks fakeregfile_128x64 $floorplan_east_pair_pattern]
  set staging [find_blocks fakeram7_64x256]
  foreach {name group count} [list shadow $shadow 1 last_exported $last_exported 1 \
      west_pair $west_pair 2 east_pair $east_pair 2 staging $staging 1] {
    if {[llength $group] != $count} {
      error "floorplan: found [llength $group] $name macros, expected $count"
    }
  }

  # Put macro origins on the 48 nm grid, which puts their M4 pins on tracks
  set m4_pitch 0.048
  set channel $floorplan_macro_channel

  # Place the banks at the ends
  place_block $shadow $core_lx $core_ly MY $site_width $m4_pitch
  place_block $last_exported [expr {$core_ux - [width_of $last_exported]}] $core_ly R0 $site_width $m4_pitch

  # Place the regfile pairs
  set regfile_width [width_of [lindex $west_pair 0]]
  set regfile_y [expr {floor(($core_uy - [height_of [lindex $west_pair 0]]) / $m4_pitch) * $m4_pitch}]
  set x [expr {[lindex [bounds_of $shadow] 2] + $channel}]
  foreach inst $west_pair {
    place_block $inst $x $regfile_y MY $site_width $m4_pitch
    set x [expr {[lindex [bounds_of $inst] 2] + $channel}]
  }
  set x [expr {[lindex [bounds_of $last_exported] 0] - $channel}]
  foreach inst [lreverse $east_pair] {
    place_block $inst [expr {$x - $regfile_width}] $regfile_y R0 $site_width $m4_pitch
    set x [expr {[lindex [bounds_of $inst] 0] - $channel}]
  }

  # Place staging on the inner edge
  set staging_x [expr {[lindex [bounds_of $last_exported] 0] - $channel - [width_of $staging]}]
  place_block $staging $staging_x $core_ly R0 $site_width $m4_pitch

  # Reserve rows at pin edges
  foreach inst [find_blocks *] {
    lassign [bounds_of $inst] x1 y1 x2 y2
    if {[$inst getOrient] eq "MY"} {
      keep_out $x2 $y1 [expr {$x2 + [lindex $floorplan_row_halo 0] + $floorplan_keepout}] $y2
    } else {
      keep_out [expr {$x1 - [lindex $floorplan_row_halo 0] - $floorplan_keepout}] $y1 $x1 $y2
    }
  }

  # Place the update pins
  if {!$derive_pins} {
    place_pin_file $pin_file
  } else {
    set outer_lx [expr {[lindex [bounds_of [lindex $west_pair end]] 2] + 1.0}]
    set outer_ux [expr {[lindex [bounds_of [lindex $east_pair 0]] 0] - 1.0}]
    set_io_pin_constraint -pin_names [ports_matching $floorplan_outer_pins] -region top:$outer_lx-$outer_ux

    # Place the inner pins
    lassign [bounds_of $staging] staging_lx
    set drain_ux [expr {$staging_lx - 1.0}]
    set drain_lx [expr {$drain_ux - $floorplan_drain_span}]
    set_io_pin_constraint -pin_names [ports_matching $floorplan_drain_pins] -region bottom:$drain_lx-$drain_ux
    set inner_lx [expr {[lindex [bounds_of $shadow] 2] + $floorplan_keepout + 1.0}]
    set inner_ux [expr {$drain_lx - 0.5}]
    set others [ports_matching *]
    foreach name [ports_matching [concat $floorplan_outer_pins $floorplan_drain_pins]] {
      set others [lsearch -all -inline -not -exact $others $name]
    }
    set_io_pin_constraint -pin_names $others -region bottom:$inner_lx-$inner_ux

    place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v
  }

} else {

  # Find the slices, the first half in the north row
  set slices [find_blocks cse_slice]
  set columns [expr {[llength $slices] / 2}]
  if {[llength $slices] ni {4 8}} {
    error "floorplan: found [llength $slices] slices, expected 4 or 8"
  }
  set slice_width [width_of [lindex $slices 0]]
  set slice_height [height_of [lindex $slices 0]]

  # Center both slice rows across the die, or start them at the west origin that the level sets
  set pitch [expr {$slice_width + $floorplan_channel}]
  if {[info exists floorplan_west_x]} {
    set west_x $floorplan_west_x
  } else {
    set west_x [expr {$core_lx + ($core_ux - $core_lx - ($columns - 1) * $pitch - $slice_width) / 2}]
  }
  set north_y [expr {$core_uy - $floorplan_strip - $slice_height}]
  set south_y [expr {$core_ly + $floorplan_strip}]
  foreach inst $slices {
    regexp {(\d+)\D*$} [$inst getName] -> index
    set column [expr {$index % $columns}]
    set x [expr {$west_x + $column * $pitch}]
    if {$index < $columns} {
      place_block $inst $x $north_y R0 $floorplan_block_grid $row_height
    } else {
      place_block $inst $x $south_y MX $floorplan_block_grid $row_height
    }
  }

  # Place update pins outside slices
  if {!$derive_pins} {
    place_pin_file $pin_file
  } else {
    foreach bterm [[block] getBTerms] {
      set name [$bterm getName]
      if {![regexp {^upd(\d)_} $name -> index]} continue
      set pin_x ""
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
          set box [$iterm getBBox]
          set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      }
      if {$pin_x eq ""} {
        error "floorplan: $name reaches no slice pin"
      }
      set pin_y [expr {$index < $columns ? $die_uy : $die_ly}]
      place_pin -pin_name $name -layer $pin_layer_v -location [list $pin_x $pin_y] -force_to_die_boundary
    }

    # Place the west pins
    set spine_y [expr {($north_y + $south_y + $slice_height) / 2}]
    set west_ly [expr {$spine_y - $floorplan_west_pin_span / 2}]
    set west_uy [expr {$spine_y + $floorplan_west_pin_span / 2}]
    set west_pins [ports_matching *]
    foreach name [ports_matching {upd*}] {
      set west_pins [lsearch -all -inline -not -exact $west_pins $name]
    }
    set_io_pin_constraint -pin_names $west_pins -region left:$west_ly-$west_uy
    place_pins -hor_layers $floorplan_west_pin_layers -ver_layers $pin_layer_v
  }
}

check_blocks
save_stage floorplan
