# Flat timing through the slices

source flow/common.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} {
  error "MODE must be func or shift, not $mode"
}
set corner $::env(CORNER)
if {$corner ni {slow fast typical}} {
  error "CORNER must be slow, fast or typical, not $corner"
}
set checks [dict get {slow setup fast hold typical {setup hold}} $corner]
set sides {setup max hold min}
set limits {clk 100.0 clk_export 80.0}

# Name the slices of the level
set slice_count [dict get {cse_top 8 cse_top4 4} $level]
set slices {}
for {set k 0} {$k < $slice_count} {incr k} {
  lappend slices u_slice$k
}

# Name the inputs and outputs
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set flat_dir [setting FLAT_DIR build/checks-$revision/flat]
set slice_netlist [setting FLAT_SLICE_NETLIST build/cse_slice-$revision/final.v]
set slice_spef [setting FLAT_SLICE_SPEF build/cse_slice-$revision/final.spef]
set top_netlist [setting FLAT_TOP_NETLIST build/$level-$revision/final.v]
set top_spef [setting FLAT_TOP_SPEF build/$level-$revision/final.spef]
file mkdir $flat_dir
set summary_file $flat_dir/flat_${mode}_$corner.txt
set paths_file $flat_dir/flat_${mode}_${corner}_paths.rpt
set notes {}
set results {}
set failed 0

# Keep each figure with its verdict
proc result {ok item detail} {
  global results failed
  if {!$ok} {
    incr failed
  }
  set line "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  lappend results $line
  report_step $line
}

proc write_summary {} {
  global summary_file results mode corner notes level slice_count
  set out [open $summary_file w]
  set count [dict get {4 four 8 eight} $slice_count]
  puts $out "Flat timing of $level with its $count slices, $mode mode, $corner corner, [sdc_file]"
  foreach line $notes {
    puts $out $line
  }
  foreach line $results {
    puts $out $line
  }
  close $out
}

# Stop on a check that cannot go on
proc stop {item detail} {
  global results
  result 0 $item $detail
  write_summary
  puts [join $results \n]
  error "$item: $detail"
}

proc note {line} {
  global notes
  lappend notes $line
  report_step $line
}

# Check the inputs
foreach file [list $slice_netlist $slice_spef $top_netlist $top_spef] {
  if {![file readable $file]} {
    stop inputs "$file is missing"
  }
  note "input $file of [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]"
}

# Read the corner's cell views
# The slices are read as netlists, so their own timing views stay out.
read_cell_views $corner

# Read the netlists
read_verilog $slice_netlist
read_verilog $top_netlist

# Link the hierarchy
if {![link_design -hier -no_black_boxes $level]} {
  stop link "$level does not link from the two netlists and the kit's Liberty"
}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "cse_slice"} {
    stop link "$slice is not an instance of cse_slice"
  }
}
report_step "linked $level with [llength $slices] slices"

# Read the parasitics
foreach slice $slices {
  if {[catch {read_spef -path $slice $slice_spef} message]} {
    stop parasitics "$slice_spef does not read into $slice: $message"
  }
}
if {[catch {read_spef $top_spef} message]} {
  stop parasitics "$top_spef does not read: $message"
}
report_step "read $slice_spef into each slice and $top_spef"

# Check the annotation
# A driver whose net has no load has no wire to extract, so it is only counted. Every loaded driver must carry
# parasitics: the router leaves no loaded net without a wire, and every net with a wire is in the parasitics, so the
# allowance is none.
set annotation_allowance 0
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop annotation "report_parasitic_annotation gave no count"
}

proc owner {name} {
  return [expr {[regexp {^(u_slice\d+)/} $name -> slice] ? $slice : "top"}]
}

proc has_load {name} {
  set driver [get_pins -quiet $name]
  if {[llength $driver] != 1} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    return 1
  }
  set net [get_nets -quiet -of_objects $driver]
  return [expr {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}]
}

set listed 0
set unloaded 0
set by_owner {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  incr listed
  if {[has_load $name]} {
    dict incr by_owner [owner $name]
  } else {
    incr unloaded
  }
}
if {$listed < $unannotated + $partial} {
  stop annotation "report_parasitic_annotation listed $listed of [expr {$unannotated + $partial}] drivers"
}
set missing [expr {$listed - $unloaded}]
set detail "$missing loaded drivers without full parasitics, at most $annotation_allowance allowed\
  ($unannotated without and $partial in part, of which $unloaded drive no load)"
if {[dict size $by_owner]} {
  append detail ", by level: [join [lmap {owner count} $by_owner {format "%s %d" $owner $count}] {, }]"
}
if {$missing > $annotation_allowance} {
  stop annotation $detail
}
result 1 annotation $detail

# Read the constraints
# The port budgets count from the mean latency of every register that the SDC finds, which here includes the slices.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_step "read [sdc_file], clocks propagated"

# Name the registers that the port budgets count from
foreach clock {clk clk_export} {
  set options [at_mean_arrival $clock]
  if {![dict exists $options -reference_pin]} {
    stop clocks "the port budgets of $clock count from no register"
  }
  set pin [dict get $options -reference_pin]
  with_output_to_variable text {report_arrival -digits 1 $pin}
  regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late
  note [format "%s port budgets count from %s, %.1f ps" $clock [get_full_name $pin] [expr {($early + $late) / 2}]]
}

# Check the clocks
foreach clock [dict keys $limits] {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    stop clocks "clock $clock is not defined"
  }
}
set clocked {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict incr clocked [owner [get_full_name $pin]]
}
foreach owner [list top {*}$slices] {
  if {![dict exists $clocked $owner]} {
    stop clocks "clk reaches no register in $owner"
  }
}
if {[llength [all_registers -clock clk_export -clock_pins]] == 0} {
  stop clocks "clk_export reaches no register"
}
report_step "clk reaches [join [lmap {owner count} $clocked {format "%s %d" $owner $count}] {, }] registers"

# Stop on untimed endpoints
with_output_to_variable text {check_setup -unconstrained_endpoints}
set untimed [split [string trim $text] \n]
if {[llength $untimed]} {
  stop clocks "unconstrained endpoints, [llength $untimed] lines from [lindex $untimed 0]"
}
report_step "every endpoint constrained"

# Report the worst path of a group
# The paths go to the report file in full, and the worst one is judged.
set out [open $paths_file w]
puts $out "Flat [join $checks { and }] paths, $mode mode, $corner corner"
close $out
proc worst_path {check item args} {
  global sides paths_file
  with_output_to_variable text {
    report_checks -path_delay [dict get $sides $check] -group_path_count 5 -sort_by_slack -format full_clock_expanded \
      -digits 1 {*}$args
  }
  set out [open $paths_file a]
  puts $out "\n$item\n"
  puts $out $text
  close $out
  if {![regexp -line {^Startpoint: (\S+)} $text -> from] || ![regexp -line {^Endpoint: (\S+)} $text -> to] ||
      ![regexp -line {^\s*(-?[\d.]+)\s+slack} $text -> slack]} {
    stop $item "no path found"
  }
  result [expr {$slack >= 0}] $item [format "slack %.1f ps, %s to %s" $slack $from $to]
}

# Group the paths across the slice boundary
set slice_cells [get_cells $slices]
set slice_inputs [get_pins -of_objects $slice_cells -filter "direction == input"]
set slice_outputs [get_pins -of_objects $slice_cells -filter "direction == output"]
set top_registers {}
set slice_registers {}
foreach pin [all_registers -clock_pins] {
  if {[owner [get_full_name $pin]] eq "top"} {
    lappend top_registers $pin
  } else {
    lappend slice_registers $pin
  }
}
set slice_data_pins {}
foreach pin [all_registers -data_pins] {
  if {[owner [get_full_name $pin]] ne "top"} {
    lappend slice_data_pins $pin
  }
}
set update_ports [get_ports {upd*_valid upd*_index[*] upd*_bytes[*] upd*_packets[*]}]

foreach check $checks {
  set side [dict get $sides $check]

  # Sum the slack
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {![string is double -strict $worst] || ![string is double -strict $total] || abs($worst) > 1e9} {
    stop $check "the slack cannot be computed"
  }
  result [expr {$worst >= 0}] "$check slack" [format "WNS %.1f ps, TNS %.1f ps" $worst $total]

  # Time the paths across the slice boundary
  worst_path $check "$check top to slice" -from $top_registers -through $slice_inputs
  worst_path $check "$check slice to top" -through $slice_outputs
  worst_path $check "$check update ports to slices" -from $update_ports -through $slice_inputs
  worst_path $check "$check within slices" -from $slice_registers -to $slice_data_pins
  worst_path $check "$check worst path"
}

# Sum the clock arrivals
# Each register's arrival is taken midway between its early and late arrival, so the derates stay out of the spread.
# Clock gates are left out, and memories are listed on their own.
proc clock_arrivals {clock} {
  global macro_masters
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[llength [get_pins -quiet -of_objects $inst -filter "direction == output && is_clock == 1"]] > 0} continue
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      stop "$clock skew" "no arrival at [get_full_name $pin]"
    }
    set arrival [expr {($early + $late) / 2}]
    if {[get_property $inst ref_name] in $macro_masters} {
      lappend macros [list [get_full_name $pin] $arrival]
    } else {
      lappend registers [list [get_full_name $pin] $arrival]
    }
  }
  return [list $registers $macros]
}

proc spread {arrivals} {
  set sorted [lsort -real -index 1 $arrivals]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
  return [list [lindex $earliest 1] $mean [lindex $latest 1] [lindex $earliest 0] [lindex $latest 0]]
}

foreach clock [dict keys $limits] {
  lassign [clock_arrivals $clock] registers macros
  if {[llength $registers] == 0} {
    stop "$clock skew" "no register arrival"
  }

  # List each level's spread
  set groups {}
  foreach item $registers {
    dict lappend groups [owner [lindex $item 0]] $item
  }
  foreach owner [lsort -dictionary [dict keys $groups]] {
    lassign [spread [dict get $groups $owner]] earliest mean latest
    note [format "%s %s: %d registers, %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $clock $owner \
      [llength [dict get $groups $owner]] $earliest $latest $mean [expr {$latest - $earliest}]]
  }
  if {[llength $macros]} {
    lassign [spread $macros] earliest mean latest
    note [format "%s memories: %d clock pins, %.1f to %.1f ps, mean %.1f ps" $clock [llength $macros] \
      $earliest $latest $mean]
  }

  # Judge the spread over every register
  lassign [spread $registers] earliest mean latest first last
  set limit [dict get $limits $clock]
  set skew [expr {$latest - $earliest}]
  result [expr {$skew <= $limit}] "$clock flat skew" [format \
    "%.1f ps over %d registers (limit %.0f ps), %.1f ps at %s to %.1f ps at %s" \
    $skew [llength $registers] $limit $earliest $first $latest $last]

  # List the tool's skew between joined pins
  # report_clock_skew also pairs registers with clock gates, whose clock pins sit early in the tree by design, so
  # its figure is listed and not held to the limit.
  foreach check $checks {
    with_output_to_variable text {report_clock_skew -$check -clocks $clock -digits 1}
    if {![regexp -line "^\\s*(-?\[\\d.\]+) $check skew" $text -> tool_skew] ||
        ![regexp -line {^\s*(-?[\d.]+) source latency (\S+)} $text -> source_latency source] ||
        ![regexp -line {^\s*(-?[\d.]+) target latency (\S+)} $text -> target_latency target]} {
      stop "$clock $check skew" "report_clock_skew gave no figure"
    }
    note [format "%s report_clock_skew %s: %.1f ps, %s at %.1f ps to %s at %.1f ps" $clock $check $tool_skew \
      $source $source_latency $target [expr {-$target_latency}]]
  }
}

# Print the verdict
write_summary
puts [join $results \n]
puts "[expr {[llength $results] - $failed}] passed, $failed failed"
if {$failed > 0} {
  exit 1
}
