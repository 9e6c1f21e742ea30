# Hand-off views and constraints

source flow/common.tcl

set corner $::env(CORNER)
set view $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $handoff_dir $work_dir

read_timing_views $corner
read_db $run_dir/final.odb
report_step "read $run_dir/final.odb at the $corner corner"

# Worst slack at each port and clock
# Inputs are taken by the paths they start, outputs by the paths they end.
proc port_slacks {} {
  set figures {}
  foreach side {max min} {
    foreach {kind options} [list in [list -from [all_inputs]] out [list -to [all_outputs]]] {
      set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 {*}$options]
      foreach path $paths {
        if {$kind eq "in"} {
          set pin [get_property $path startpoint]
          set clock [get_property $path startpoint_clock]
        } else {
          set pin [get_property $path endpoint]
          set clock [get_property $path endpoint_clock]
        }
        set key [list $side $kind [get_name $clock] [get_full_name $pin]]
        set slack [get_property $path slack]
        if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
          dict set figures $key $slack
        }
      }
    }
  }
  if {[dict size $figures] == 0} {
    error "no path starts or ends at a port"
  }
  return [dict map {key slack} $figures {format %.3f $slack}]
}

# Read the routed parasitics
proc read_parasitics {} {
  global run_dir
  set_wire_values
  read_spef $run_dir/final.spef
}

# Timing model and abstract
if {$view eq "model"} {
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
    report_step "wrote $handoff_dir/$level.lef"
  }

  # Drop set_driving_cell, which would add the port driver's delay to every arc
  set in [open [sdc_file]]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  set views_sdc $work_dir/$level.views.sdc
  set out [open $views_sdc w]
  foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell} $line]} {
      puts $out $line
    }
  }
  close $out

  set ::clock_tree_built 1
  read_sdc $views_sdc
  set_propagated_clock [all_clocks]
  set_wire_values
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  report_step [format "%s corner: setup wns %.1f ps, hold wns %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  write_timing_model -library_name ${level}_$corner $handoff_dir/$level.$corner.lib
  report_step "wrote $handoff_dir/$level.$corner.lib"
  exit
}

set mode $::env(MODE)
set standalone $handoff_dir/$level.$mode.$corner.sdc
set slack_file $work_dir/$level.$mode.$corner.slack

# Check a written file against the source's timing
# The source times an input from its reference register's late arrival (-max) or early one (-min), so each input's
# slack must move by exactly that register's distance from the mean, or not at all where the source gives no
# reference. An output's capture is credited with the clock path it shares with the reference register, so its slack
# may move by up to that register's distance from the mean either way.
if {$view eq "check"} {
  read_parasitics
  read_constraints
  read_parasitics
  check_timed_endpoints
  set in [open $slack_file]
  lassign [read $in] shifts source_figures
  close $in
  set figures [port_slacks]
  set out [open $slack_file.check w]
  puts $out $figures
  close $out
  set unmatched {}
  foreach key [lsort -unique [concat [dict keys $figures] [dict keys $source_figures]]] {
    if {![dict exists $figures $key] || ![dict exists $source_figures $key]} {
      lappend unmatched $key
    }
  }
  if {[llength $unmatched] > 0} {
    error "[llength $unmatched] port paths are timed under one set of constraints only: [lrange $unmatched 0 4]"
  }
  set worst {in 0.0 out 0.0}
  set failed {}
  dict for {key figure} $figures {
    lassign $key side kind clock port
    set change [expr {$figure - [dict get $source_figures $key]}]
    if {![dict exists $shifts $clock]} {
      set ok [expr {abs($change) <= 0.01}]
    } elseif {$kind eq "in"} {
      set expected [dict get $shifts $clock $side]
      set ok [expr {abs($change) <= 0.01 || abs($change - $expected) <= 0.01}]
    } else {
      set limit [tcl::mathfunc::max {*}[dict values [dict get $shifts $clock]]]
      set ok [expr {abs($change) <= $limit + 0.01}]
    }
    if {!$ok} {
      lappend failed [format "%s %s %s %s: %.3f ps, source %.3f ps" $side $kind $clock $port $figure \
        [dict get $source_figures $key]]
    }
    if {abs($change) > [dict get $worst $kind]} {
      dict set worst $kind [expr {abs($change)}]
    }
  }
  foreach line [lrange $failed 0 9] {
    report_step "FAIL $level.$mode.$corner $line"
  }
  set verdict [expr {[llength $failed] == 0 ? "PASS" : "FAIL"}]
  report_step [format "%s %s: %d port slacks, inputs moved by the reference's offset (up to %.3f ps), outputs by\
    up to %.3f ps" $verdict $level.$mode.$corner [dict size $figures] [dict get $worst in] [dict get $worst out]]
  if {[llength $failed] > 0} {
    error "[file tail [sdc_file]] times [llength $failed] ports otherwise than its source"
  }
  exit
}

if {$view ne "sdc"} {
  error "VIEW must be model, sdc or check, not $view"
}

# Time the layout with the source constraints
set source_file [sdc_file]
set ::clock_tree_built 1
read_parasitics
read_constraints
# Read the parasitics again, because a load set in the constraints is timed wrongly until they are
read_parasitics
set source_figures [port_slacks]

# Measure the mean arrival of each clock, and the register that the source's procedures take for it
set in [open $source_file]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set references {}
foreach {match name clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
  set mean [mean_clock_arrival $clock]
  set words [at_mean_arrival $clock]
  if {$mean <= 0.0 || [lindex $words 2] ne "-reference_pin"} {
    error "$clock has no built tree in $run_dir/final.odb"
  }
  set pin [lindex $words 3]
  with_output_to_variable report {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  dict set references $name [dict create clock $clock mean [format %.3f $mean] pin [get_full_name $pin] \
    early $early late $late uses 0]
  report_step [format "%s mean arrival %.3f ps, reference %s at %s:%s ps" $clock $mean [get_full_name $pin] $early $late]
}
if {[dict size $references] == 0} {
  error "$source_file measures no mean arrival"
}

set shifts {}
dict for {name reference} $references {
  dict set shifts [dict get $reference clock] max [expr {[dict get $reference late] - [dict get $reference mean]}]
  dict set shifts [dict get $reference clock] min [expr {[dict get $reference mean] - [dict get $reference early]}]
}
set out [open $slack_file w]
puts $out [list $shifts $source_figures]
close $out

# Drop the source's title, which the header replaces
set lines [split $text \n]
if {[string match "#*" [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}

# Write the budgets as numbers
# The source's procedures propagate the clocks once the tree is built, so the propagation takes their place.
set body {}
set propagated 0
set numbers {}
foreach line $lines {
  if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
    if {[file tail $sourced] ne "sdc.tcl"} {
      error "$source_file sources $sourced, which a stand-alone file can't"
    }
    lappend body "set_propagated_clock \[all_clocks\]"
    set propagated 1
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
    set reference [dict get $references $name]
    lappend body "# Mean arrival of $clock: [dict get $reference mean] ps"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$} $line -> name value]} {
    dict set numbers $name $value
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+|\$\w+)\s+(.+)$} \
      $line -> indent command name side budget objects]} {
    if {[string index $budget 0] eq "\$"} {
      if {![dict exists $numbers [string range $budget 1 end]]} {
        error "$source_file: $budget is set to no number ahead of its use: $line"
      }
      set budget [dict get $numbers [string range $budget 1 end]]
    }
    if {![dict exists $references $name]} {
      error "$source_file: \$$name is no mean arrival: $line"
    }
    set reference [dict get $references $name]
    set mean [dict get $reference mean]
    set delay [expr {$command eq "set_input_delay" ? $budget + $mean : $budget - $mean}]
    lappend body [format "%s%s -clock %s -%s %.3f %s" $indent $command [dict get $reference clock] $side $delay $objects]
    dict set references $name uses [expr {[dict get $references $name uses] + 1}]
    continue
  }
  foreach name [dict keys $references] {
    if {[string first "\$$name" $line] >= 0} {
      error "$source_file uses \$$name in a line this script can't rewrite: $line"
    }
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
    error "$source_file: the line needs the sign-off's procedures: $line"
  }
  lappend body $line
}
if {!$propagated} {
  error "$source_file sources no procedures for the mean arrival"
}
dict for {name reference} $references {
  if {[dict get $reference uses] == 0} {
    error "$source_file measures the mean arrival of [dict get $reference clock] and never uses it"
  }
}

# Write the header and the body
set commit $::env(COMMIT)
set out [open $standalone w]
puts $out "# $level constraints, $mode mode, $corner corner"
puts $out "# Source: $source_file"
puts $out "# Layout: $run_dir/final.odb and final.spef"
puts $out "# Commit: $commit"
puts $out "# Written by scripts/write_views.tcl"
puts $out "#"
puts $out "# The port budgets count from the mean clock arrival at the registers, measured on that layout at the"
puts $out "# $corner corner and written into the delays. An input delay is the budget plus the mean, and an output"
puts $out "# delay the budget less it. Clocks are propagated. The source's procedures time each port from one register"
puts $out "# near the mean, with its early or late arrival and the clock path it shares with the port's register, so"
puts $out "# port slacks here differ from the source's by up to that register's distance from the mean."
puts $out "#"
puts $out [format "#   %-12s %9s %9s %9s  %s" clock mean early late "register near the mean"]
dict for {name reference} $references {
  puts $out [format "#   %-12s %9s %9s %9s  %s" [dict get $reference clock] [dict get $reference mean] \
    [dict get $reference early] [dict get $reference late] [dict get $reference pin]]
}
puts $out ""
puts -nonewline $out [string trimleft [join $body \n] "\n"]
close $out
report_step "wrote $standalone"
