# Idle against full-load power

set failed 0
set verdicts {}
set ratio_limit 0.15
set pin_share_min 0.95
set parasitic_miss_max 0.01

proc result {ok item detail} {
  global failed verdicts
  set line "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} {
    incr failed
  }
  lappend verdicts $line
  puts $line
}

# Stop where nothing more can be judged
proc stop {item detail} {
  global verdicts summary
  result 0 $item $detail
  lappend verdicts "FAIL idle power: not judged"
  puts [lindex $verdicts end]
  if {[info exists summary]} {
    set out [open $summary w]
    puts $out [join $verdicts \n]
    close $out
  }
  exit 1
}

proc progress {text} {
  puts "power: [clock format [clock seconds] -format %H:%M:%S] $text"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop inputs "$name is not set"
  }
  return $::env($name)
}

proc milliwatts {watts} {
  return [format %.3f [expr {1e3 * $watts}]]
}

# Name the inputs
# The routed top is analysed with its routed slices inside.
set level [setting POWER_LEVEL]
set run_log [setting POWER_LOG]
set dump [setting POWER_VCD]
set summary [setting POWER_SUMMARY]
set slice_netlist [setting POWER_SLICE_NETLIST]
set slice_spef [setting POWER_SLICE_SPEF]
set top_netlist [setting POWER_TOP_NETLIST]
set top_spef [setting POWER_TOP_SPEF]
set netlists [list $slice_netlist $top_netlist]
set files [list $run_log $dump $slice_netlist $slice_spef $top_netlist $top_spef]
set sdc constraints/$level.func.sdc
set platform_dir [setting FLOW_HOME]/platforms/asap7
lappend files $sdc
foreach file $files {
  if {![file isfile $file]} {
    stop inputs "$file is missing"
  }
}
progress "level $level, dump $dump, windows from $run_log"

# Read the windows of the workload run
set in [open $run_log]
set text [read $in]
close $in
if {![regexp {(^|\n)BENCH PASS\s*$} $text]} {
  stop windows "$run_log does not end in BENCH PASS"
}
set windows {}
foreach window {full_load idle} {
  foreach edge {start end} {
    if {![regexp "FIGURE ${window}_${edge}_ns (\\d+)" $text -> ns]} {
      stop windows "$run_log gives no ${window}_${edge}_ns"
    }
    dict set windows $window $edge $ns
  }
  if {[dict get $windows $window end] <= [dict get $windows $window start]} {
    stop windows "the $window window of $run_log is empty"
  }
}
result 1 windows [join [lmap window {full_load idle} {
  format "%s %d to %d ns" $window [dict get $windows $window start] [dict get $windows $window end]}] ", "]

# Find the dump's time unit and its last time
# Only the last megabyte is read, which holds many clock edges.
set in [open $dump]
set head [read $in 65536]
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $head -> count unit]} {
  close $in
  stop dump "$dump gives no time scale"
}
set step_ns [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
seek $in [expr {max(0, [file size $dump] - 1000000)}]
set tail [read $in]
close $in
set last_ns 0.0
foreach {line time} [regexp -all -inline -line {^#(\d+)\s*$} $tail] {
  set last_ns [expr {$time * $step_ns}]
}
foreach window {full_load idle} {
  set end [dict get $windows $window end]
  if {$last_ns < $end} {
    stop dump [format "%s ends at %.0f ns, before the end of the %s window at %d ns" $dump $last_ns $window $end]
  }
}
result 1 dump [format "time step %g ns, last change at %.0f ns" $step_ns $last_ns]

# Read the typical views
progress "reading the typical views and [join $netlists " and "]"
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# Link the netlists
# The top's netlist names the slice as a module, so the slices are linked from their own netlist, not from a view.
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $level
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read the parasitics, the slice's file once for each of its instances
set slices [lsort -dictionary [lmap cell [get_cells -quiet -filter "is_hierarchical == 1" *] {get_full_name $cell}]]
if {[llength $slices] == 0} {
  stop netlists "$top_netlist holds no slice instance"
}
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# Sort the cells by level and kind
# Fill and tap cells carry no Liberty and draw no power, so they stay out.
set cells [get_cells -filter "is_hierarchical == 0 && ref_name !~ FILLER* && ref_name !~ TAPCELL* && ref_name !~ DECAP*" *]
set physical [expr {[llength [get_cells -filter "is_hierarchical == 0" *]] - [llength $cells]}]
set members {}
set macros 0
foreach cell $cells {
  set kind cell
  if {[get_property $cell ref_name] in $macro_masters} {
    set kind macro
    incr macros
  }
  set group [lindex [split [get_full_name $cell] /] 0]
  if {$group ni $slices} {
    set group top
  }
  dict lappend members "$group $kind" $cell
}
progress [format "%d cells, %d of them macros, %d fill cells left out" [llength $cells] $macros $physical]

# Check the parasitics
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> bare]} {
  stop parasitics "report_parasitic_annotation gave no count"
}

# Count the open outputs of unused spare cells apart
# An unused spare's output has no net, so it has no parasitics either. A spare whose output an ECO connected has a
# net and is counted with the design.
set open_spares 0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical spare_*] -filter "direction == output"] {
  if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
    incr open_spares
  }
}
set bare [expr {$bare - $open_spares}]
result [expr {$bare >= 0 && $bare <= $parasitic_miss_max * [llength $cells]}] parasitics \
  [format "%d drivers without parasitics among %d cells (at most %.0f%%), %d open outputs of unused spares left out" \
    $bare [llength $cells] [expr {100 * $parasitic_miss_max}] $open_spares]

# List the pins whose activity the dump must give
set leaf_pins [get_pins -of_objects $cells]
set clock_pins {}
foreach pin [get_pins -quiet -hierarchical -filter "is_clock == 1" *] {
  dict set clock_pins [get_full_name $pin] 1
}
set valid_ports [get_ports upd*_valid]

# Read one scope of one window and add up its power
# Each read starts from no activity, so that no pin keeps a value from the other window. The clock ports and output
# ports keep theirs, which no cell's power depends on.
proc read_window {window scope} {
  global dump windows step_ns cells leaf_pins clock_pins valid_ports pin_share_min
  unset_power_activity -pins $leaf_pins
  unset_power_activity -input_ports [all_inputs]

  # Ask for one cell's power before the next read
  # Without it, a read that gives the pins the values they had before the clearing slows the next power query from
  # seconds to over half an hour on the whole design.
  sta::instance_power [lindex $cells 0] [sta::cmd_scene]

  set begin [expr {round([dict get $windows $window start] / $step_ns)}]
  set end [expr {round([dict get $windows $window end] / $step_ns)}]
  with_output_to_variable text {read_vcd -nets -scope $scope -begin_time $begin -end_time $end $dump}
  if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
    stop "$window activity" "reading $scope of $dump gave no pin count: [string trim $text]"
  }

  # Count the pins left without activity of their own
  with_output_to_variable table {report_activity_annotation -report_unannotated}
  set pins 0
  set bare_clocks 0
  foreach line [split $table \n] {
    if {[regexp {^(\S+)\s+(\d+)$} $line -> source count]} {
      incr pins $count
    } elseif {[regexp {^\s+(\S+)$} $line -> pin] && [dict exists $clock_pins $pin]} {
      incr bare_clocks
    }
  }
  set clocks [dict size $clock_pins]
  set share [expr {$pins ? double($annotated) / $pins : 0.0}]
  set clock_share [expr {$clocks ? double($clocks - $bare_clocks) / $clocks : 0.0}]
  result [expr {$share >= $pin_share_min && $clock_share >= $pin_share_min}] "$window activity" \
    [format "%s: %d of %d pins (%.2f%%), %d of %d clock pins (%.2f%%), at least %.0f%% each" $scope $annotated \
      $pins [expr {100 * $share}] [expr {$clocks - $bare_clocks}] $clocks [expr {100 * $clock_share}] \
      [expr {100 * $pin_share_min}]]

  # Check that the window holds the stimulus it is named for
  # The bench holds every update input valid through the full-load window and drives none in the idle window.
  set duties [lmap port $valid_ports {lindex [get_property $port activity] 1}]
  set lowest [tcl::mathfunc::min {*}$duties]
  set highest [tcl::mathfunc::max {*}$duties]
  if {$window eq "full_load"} {
    result [expr {$lowest >= 0.5}] "$window stimulus" \
      [format "%s: update inputs valid %.1f%% to %.1f%% of the window, at least 50%%" $scope \
        [expr {100 * $lowest}] [expr {100 * $highest}]]
  } else {
    result [expr {$highest == 0.0}] "$window stimulus" \
      [format "%s: update inputs valid %.1f%% to %.1f%% of the window, never expected" $scope \
        [expr {100 * $lowest}] [expr {100 * $highest}]]
  }
}

# Add up the power of each group
# The sum over the cells must agree with the tool's own total, or a cell was missed or counted twice.
proc add_power {window label groups} {
  global members power
  set scene [sta::cmd_scene]
  set sums {cell 0.0 macro 0.0}
  foreach {group name} $groups {
    foreach kind {cell macro} {
      set watts 0.0
      if {[dict exists $members "$group $kind"]} {
        foreach cell [dict get $members "$group $kind"] {
          set watts [expr {$watts + [lindex [sta::instance_power $cell $scene] 3]}]
        }
      }
      dict set power $name $window $kind $watts
      dict set sums $kind [expr {[dict get $sums $kind] + $watts}]
    }
  }
  report_power -digits 3
  with_output_to_variable json {report_power -digits 6 -format json}
  if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $json -> total] ||
      ![regexp {"Macro":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $json -> macro]} {
    stop figures "report_power gave no total"
  }
  set sum [expr {[dict get $sums cell] + [dict get $sums macro]}]
  result [expr {abs($sum - $total) <= 1e-3 * $total && abs([dict get $sums macro] - $macro) <= 1e-3 * $macro}] \
    "$window figures" [format "%s: cells add up to %s mW with %s mW of macros, the tool reports %s and %s mW" \
      $label [milliwatts $sum] [milliwatts [dict get $sums macro]] [milliwatts $total] [milliwatts $macro]]
}

# Read the windows
set power {}
foreach window {full_load idle} {
  progress "reading the $window window"
  read_window $window tb_cse/dut
  progress "adding up the $window power"
  add_power $window design [concat [list top top] [concat {*}[lmap slice $slices {list $slice $slice}]]]
}

# Sum the levels
proc add_levels {name parts} {
  global power
  foreach window {full_load idle} {
    foreach kind {cell macro} {
      set watts 0.0
      foreach part $parts {
        set watts [expr {$watts + [dict get $power $part $window $kind]}]
      }
      dict set power $name $window $kind $watts
    }
  }
}
add_levels slices $slices
add_levels design {top slices}
set levels [concat top $slices slices design]
set judged design

# Report the figures
set lines [list [format "%-10s %-10s %12s %12s %12s %10s" level window total_mW std_cell_mW macro_mW std_ratio]]
foreach name $levels {
  set full [dict get $power $name full_load cell]
  foreach window {full_load idle} {
    set cell [dict get $power $name $window cell]
    set macro [dict get $power $name $window macro]
    set ratio [expr {$window eq "idle" && $full > 0 ? [format %.2f%% [expr {100 * $cell / $full}]] : "-"}]
    lappend lines [format "%-10s %-10s %12s %12s %12s %10s" $name $window [milliwatts [expr {$cell + $macro}]] \
      [milliwatts $cell] [milliwatts $macro] $ratio]
  }
}
puts [join $lines \n]

# Judge the ratio
set full [dict get $power $judged full_load cell]
set idle [dict get $power $judged idle cell]
if {$full <= 0.0} {
  result 0 "idle ratio" "$judged: no full-load standard-cell power, so no ratio"
} else {
  set ratio [expr {$idle / $full}]
  result [expr {$ratio <= $ratio_limit}] "idle ratio" \
    [format "%s: standard-cell power %s mW idle against %s mW at full load, %.2f%% (at most %.0f%%)" $judged \
      [milliwatts $idle] [milliwatts $full] [expr {100 * $ratio}] [expr {100 * $ratio_limit}]]
}

# Write the summary
if {$failed > 0} {
  lappend verdicts "FAIL idle power: $failed checks failed"
} else {
  lappend verdicts "PASS idle power"
}
set out [open $summary w]
puts $out "level $level, typical corner, dump $dump"
foreach window {full_load idle} {
  puts $out "$window window [dict get $windows $window start] to [dict get $windows $window end] ns"
}
puts $out [join $lines \n]
puts $out [join $verdicts \n]
close $out
progress "wrote $summary"

puts [lindex $verdicts end]
if {$failed > 0} {
  exit 1
}
