# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
puts "synth: $top into $out"

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first library sets the time unit, so the standard cells (ps) go ahead of the macros (ns).
read_liberty {*}$::env(SYNTH_LIBS)
if {$::env(SYNTH_MACRO_LIBS) ne ""} {
  read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_CELL_LEFS)

# Barred cells
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come from the scan step.
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
set rtl_options [list -top $top -ignore_assertions]
foreach folder $::env(SYNTH_SEARCH) {
  lappend rtl_options -library_dir $folder
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

# Register policy
# Keep every register under its RTL name and polarity, so that sign-off pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Keep every clock gate of the RTL
# Gates with equal enables would otherwise be merged, while the gating share and the scan enables are planned gate by
# gate. Every gate sits in the cse_clock_gate wrapper as u_icg.
set clock_gates [get_cells -hierarchical *u_icg]
set_dont_touch $clock_gates
puts "synth: [llength $clock_gates] clock gates kept"

# Build
puts "synth: building $top"
synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

# Count cells by kind
set counts [dict create cells 0 macros 0 flops 0 latches 0 clock_gates 0 lvt 0 rvt 0 slvt 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [string match cse_* $master]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  switch -glob $master {
    DFF* - SDF* - ASYNC* { dict incr counts flops }
    DHL* - DLL* { dict incr counts latches }
    ICG* { dict incr counts clock_gates }
  }
  switch -glob $master {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L { dict incr counts lvt }
    *_ASAP7_75t_R { dict incr counts rvt }
  }
}

# Write the summary
set summary {}
dict for {name value} $counts {
  lappend summary [format "%-12s %8d" $name $value]
}
set cells [dict get $counts cells]
if {$cells > 0} {
  lappend summary [format "%-12s %8.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / $cells}]]
}
lappend summary [format "%-12s %8.1f" wns_ps [worst_slack -max]]
lappend summary [format "%-12s %8.1f" tns_ps [total_negative_slack -max]]
set handle [open $out/summary.txt w]
puts $handle [join $summary \n]
close $handle
foreach line $summary {
  puts "synth: $line"
}

# Netlist
write_netlist $out/synth.v
puts "synth: wrote $out/synth.v"
