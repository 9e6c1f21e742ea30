# Common stage set-up

set level $::env(LEVEL)
set revision $::env(REVISION)
set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/$level-$revision"}]
file mkdir $run_dir/reports

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

source flow/$level.cfg.tcl

# A speed grade other than the released 1.125 GHz one reads its own settings after the level's, and they change only
# what they name. Every closure means of that grade is such a setting, off in the 1.125 GHz grade.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "1125"}]
if {$grade ni {1125 1200}} {
  error "GRADE must be 1125 or 1200, not $grade"
}
if {$grade ne "1125"} {
  source flow/${level}_$grade.cfg.tcl
}

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Name the kit views
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set vt_flavors {L R SL}
set macro_masters {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256}

set corner_tags {slow SS fast FF typical TT}
set corner_vt_names {L LVT R RVT SL SLVT}

# Read the LEFs
proc read_physical {} {
  global lef_dir vt_flavors macro_masters level
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
  if {$level ne "cse_slice"} {
    read_lef [slice_abstract_dir]/cse_slice.lef
  }
}

# Read one corner's Liberty of the kit's cells and memories
# The memories have a typical view only, which every corner takes. In a session of several corners, the corner's
# name goes to read_liberty as its scene.
proc read_cell_views {corner {scene {}}} {
  global lib_dir vt_flavors macro_masters corner_tags corner_vt_names
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  set tag [dict get $corner_tags $corner]
  foreach vt $vt_flavors {
    set name [dict get $corner_vt_names $vt]
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$options $lib_dir/asap7sc7p5t_${group}_${name}_${tag}_nldm_211120.lib.gz
    }
    read_liberty {*}$options $lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$options $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty {*}$options $lib_dir/$master.lib
  }
}

# Read one corner's Liberty, with the slice's view at the top
proc read_timing_views {corner} {
  global level
  read_cell_views $corner
  if {$level ne "cse_slice"} {
    read_liberty [slice_abstract_dir]/cse_slice.$corner.lib
  }
}

# Read the slow and fast views into one session
# Setup is repaired and timed at the slow corner and hold at the fast one.
proc read_repair_corners {{corners {slow fast}}} {
  global level
  define_corners {*}$corners
  foreach corner $corners {
    read_cell_views $corner $corner
    if {$level ne "cse_slice"} {
      read_liberty -corner $corner [slice_abstract_dir]/cse_slice.$corner.lib
    }
  }
}

proc slice_abstract_dir {} {
  global revision
  if {[info exists ::env(SLICE_ABSTRACT)]} {
    return $::env(SLICE_ABSTRACT)
  }
  return build/cse_slice-$revision/abstract
}

proc sdc_file {} {
  global level
  if {[info exists ::env(SDC)]} {
    return $::env(SDC)
  }
  return constraints/$level.func.sdc
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Stop on constraints matching nothing
proc read_constraints {} {
  with_output_to_variable messages {read_sdc [sdc_file]}
  puts -nonewline $messages
  foreach line [split $messages \n] {
    if {[regexp {not found|does nothing} $line]} {
      error "constraints: [sdc_file] names an object that is not in the design"
    }
  }
}

# Open an earlier stage
proc open_stage {stage {corner slow} {timed 1}} {
  global run_dir design_dont_use
  read_timing_views $corner
  read_db $run_dir/$stage.odb
  if {$timed} {
    read_constraints
  }
  set_wire_values
  set_dont_use $design_dont_use
  puts "stage input: $run_dir/$stage.odb"
}

# Stop on untimed endpoints
proc check_timed_endpoints {} {
  with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
  if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "unconstrained endpoints"
  }
  report_step "every endpoint constrained"
}

# Stop on illegal blocks
proc check_blocks {} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [[block] getCoreArea]
  set placed {}
  foreach inst [find_blocks *] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "block $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "block $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "block $name is off the manufacturing grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "block $name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  report_step "[llength $placed] blocks legal"
}

# Stop on open supply pins
proc check_supplies {} {
  set rails {POWER VDD GROUND VSS}
  set checked 0
  set open {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {![dict exists $rails $type]} continue
      incr checked
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getName] ne [dict get $rails $type]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    puts [join [lrange $open 0 19] \n]
    error "[llength $open] of $checked supply pins are not on VDD or VSS"
  }
  report_step "$checked supply pins on VDD and VSS"
}

# Remove cells left dangling
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} continue
      if {[$iterm isOutputSignal] && $other ne $net} return
      if {[$iterm isInputSignal]} {
        lappend inputs $other
      }
    }
    odb::dbInst_destroy $inst
    foreach other $inputs {
      remove_dangling $other
    }
  }
}

# Recognise an unused spare cell
# A spare carries the spare_ prefix and drives nothing, and its tie drives spares alone. Once an ECO connects its
# output, it is a design cell like any other.
proc spare_cell {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set tie [string match TIE* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      if {!$tie || ![string match spare_* [[$other getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Hold the spares through a repair
# Repair gives each load of a tie cell a tie of its own, and may size or remove cells that drive nothing. The spare
# gates and the ties' nets are marked dont_touch while it runs and released before the stage saves. The flops get no
# mark, because a dont_touch register stops the tree builder.
proc hold_spares {} {
  global held_spares
  set names {}
  foreach inst [[block] getInsts] {
    if {![spare_cell $inst]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} continue
    lappend names [$inst getName]
    if {[string match TIE* $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
  }
  if {[llength $names] > 0} {
    set_dont_touch $names
  }
  set held_spares $names
  report_step "[llength $names] spare gates and tie nets held dont_touch"
}

proc release_spares {} {
  global held_spares
  if {[info exists held_spares] && [llength $held_spares] > 0} {
    unset_dont_touch $held_spares
  }
  set held_spares {}
}

# Find the band of rows that the spares' reach limit covers
# It is the whole core in the slice, and the spine between the two rows of slices at the top.
proc reach_band {scope} {
  set core [[block] getCoreArea]
  if {$scope eq "core"} {
    return [list [$core yMin] [$core yMax]]
  }
  if {$scope ne "spine"} {
    error "reach_band: no scope $scope"
  }
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set low [$core yMin]
  set high [$core yMax]
  foreach inst [find_blocks *] {
    set box [$inst getBBox]
    if {[$box yMax] <= $middle} {
      set low [expr {max($low, [$box yMax])}]
    } elseif {[$box yMin] >= $middle} {
      set high [expr {min($high, [$box yMin])}]
    }
  }
  return [list $low $high]
}

# Sum the timing of the loaded corners
proc corner_lines {label} {
  set lines {}
  foreach corner {slow typical fast} {
    set scene [sta::find_scene $corner]
    set line [format "%-10s %-8s setup wns %6.1f ps, tns %8.1f ps, hold wns %6.1f ps, tns %8.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    report_step $line
    lappend lines $line
  }
  return $lines
}

# Measure the tree at one corner
# Each register's latency is taken midway between its early and late arrival. Clock gates and memories are left out.
proc clock_spread {clock corner} {
  set latencies {}
  set slew 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    if {[llength [get_pins -quiet -of_objects $inst -filter "direction == output && is_clock == 1"]] > 0} continue
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\([get_name $clock] \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      lappend latencies [expr {($early + $late) / 2}]
    }
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  return [list [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies] $slew]
}

# Interpolate a table row at one point
proc interpolate {index values point} {
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $point} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($point - $x0) / ($x1 - $x0)}]
}

# Read the slice's insertion delay from its view
# It is the mean of the rising min and max clock tree paths at the clock pin's slew.
proc slice_insertion {corner slew} {
  set in [open [slice_abstract_dir]/cse_slice.$corner.lib]
  set text [read $in]
  close $in
  set total 0.0
  foreach type {min max} {
    if {![regexp "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \[\{\]\\s*values\\(\"(\[^\"\]*)\"" \
        $text -> template values]} {
      error "the $corner view of the slice gives no $type insertion delay"
    }
    regexp "lu_table_template\\($template\\) \[\{\]\[^\}\]*index_1\\(\"(\[^\"\]*)\"" $text -> index
    set total [expr {$total + [interpolate [split $index ,] [split $values ,] $slew]}]
  }
  return [expr {$total / 2}]
}

# Sum the clock trees
# The slice's registers see the latency at its clock pin plus the insertion delay that its view gives, which is held
# against the mean latency of the top's registers.
proc clock_lines {} {
  global level
  set lines {}
  foreach clock [all_clocks] {
    foreach corner {slow fast} {
      lassign [clock_spread $clock $corner] earliest mean latest slew
      lappend lines [format "%s %s latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" [get_name $clock] $corner \
        $earliest $latest $mean [expr {$latest - $earliest}]]
      if {$corner eq "slow"} {
        set slow_slew $slew
      }
      if {$level eq "cse_slice" || [get_name $clock] ne "clk"} continue
      set offsets {}
      foreach inst [find_blocks cse_slice] {
        set pin [get_pins [$inst getName]/clk]
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late
        set insertion [slice_insertion $corner [get_property $pin slew_max]]
        lappend offsets [expr {($early + $late) / 2 + $insertion - $mean}]
      }
      lappend lines [format "clk %s slice pin latency plus insertion, from the registers' mean: %.1f to %.1f ps" \
        $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    lappend lines [format "%s clock pin slew up to %.1f ps (slow)" [get_name $clock] $slow_slew]
  }
  return $lines
}

proc save_stage {stage} {
  global run_dir
  write_db $run_dir/$stage.odb
  write_def $run_dir/$stage.def
  puts "stage output: $run_dir/$stage.odb"
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Round down to a grid
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Find blocks by master and name
proc find_blocks {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    if {![string match $master_pattern [$master getName]]} continue
    if {![string match $name_pattern [$inst getName]]} continue
    lappend found [list [$inst getName] $inst]
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc report_step {text} {
  puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $text"
}
