# Failing setup endpoints, flat

source flow/common.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

# Name the inputs and outputs
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set flat_dir [setting FLAT_DIR build/checks-$revision/flat]
set slice_netlist [setting FLAT_SLICE_NETLIST build/cse_slice-$revision/final.v]
set slice_spef [setting FLAT_SLICE_SPEF build/cse_slice-$revision/final.spef]
set top_netlist [setting FLAT_TOP_NETLIST build/cse_top-$revision/final.v]
set top_spef [setting FLAT_TOP_SPEF build/cse_top-$revision/final.spef]
# Paths a little above zero slack are written too, so that a path failing in another run can still be looked up.
set slack_max [setting SPEED_SLACK_MAX 0]
file mkdir $flat_dir
set endpoints_file $flat_dir/speed_${mode}_${corner}_endpoints.tsv

# Check the inputs
foreach file [list $slice_netlist $slice_spef $top_netlist $top_spef] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

# Read the design as the flat check does
read_cell_views $corner
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier -no_black_boxes cse_top
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
read_spef $top_spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_step "read cse_top with [llength $slices] slices, [sdc_file], clocks propagated"

# Report the worst path to each endpoint
# The report is read back as text, since the points of a path found by find_timing_paths do not always read back.
set paths_file $flat_dir/speed_${mode}_${corner}_paths.rpt
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max \
    -format full -fields {input_pins} -digits 3
}
set out [open $paths_file w]
puts $out $text
close $out

proc kind {name} {
  global macro_masters
  if {[string first / $name] < 0} {
    return port
  }
  set inst [get_cells -quiet [instance_of $name]]
  if {[llength $inst] == 1 && [get_property $inst ref_name] in $macro_masters} {
    return macro
  }
  return register
}

proc instance_of {name} {
  return [string range $name 0 [string last / $name]-1]
}

# Take the clock arrival at an instance's clock pin
# The arrival is taken midway between early and late, as the skew check does, so the derates stay out.
set latencies {}
proc latency {name} {
  global latencies
  set inst [instance_of $name]
  if {![dict exists $latencies $inst]} {
    dict set latencies $inst -
    foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "is_clock == 1"] {
      with_output_to_variable text {report_arrival -digits 3 $pin}
      if {[regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
        dict set latencies $inst [format %.3f [expr {($early + $late) / 2}]]
        break
      }
    }
  }
  return [dict get $latencies $inst]
}

# Write one line per endpoint
# Past the launch clock, a step between two pins of one instance is a cell, and any other step is a wire. The
# register's own clock-to-output delay counts as cell delay but not as a stage.
set out [open $endpoints_file w]
puts $out [join {endpoint startpoint slack cell wire stages launch capture start_kind end_kind} \t]
set count 0
foreach block [lrange [split [string map [list "\nStartpoint: " \x01] \n$text] \x01] 1 end] {
  set data 1
  set trail {}
  set slack {}
  foreach line [split $block \n] {
    if {$data && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+) \(} $line -> delay time pin]} {
      lappend trail $pin $time
    } elseif {[regexp {data arrival time} $line]} {
      set data 0
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
      break
    }
  }
  if {$slack eq "" || [llength $trail] < 4} {
    error "a path in $paths_file cannot be read: [lindex [split $block \n] 0]"
  }

  # Start past the launch register's clock pin
  set start_kind [kind [lindex $trail 0]]
  if {$start_kind ne "port"} {
    set trail_clock [lrange $trail 0 1]
    set trail [lrange $trail 2 end]
  }
  lassign $trail first arrival
  set endpoint [lindex $trail end-1]
  set launch -
  set cell 0.0
  if {$start_kind ne "port"} {
    set launch [latency $first]
    set cell [expr {$arrival - [lindex $trail_clock 1]}]
  }
  set wire 0.0
  set stages 0
  set previous $first
  foreach {name time} [lrange $trail 2 end] {
    set step [expr {$time - $arrival}]
    if {[string first / $previous] > 0 && [instance_of $name] eq [instance_of $previous]} {
      set cell [expr {$cell + $step}]
      incr stages
    } else {
      set wire [expr {$wire + $step}]
    }
    set previous $name
    set arrival $time
  }

  set end_kind [kind $endpoint]
  set capture [expr {$end_kind eq "port" ? "-" : [latency $endpoint]}]
  puts $out [join [list $endpoint $first $slack [format %.3f $cell] [format %.3f $wire] $stages $launch $capture \
    $start_kind $end_kind] \t]
  incr count
}
close $out
report_step "wrote $count endpoints at or below $slack_max ps to $endpoints_file"
