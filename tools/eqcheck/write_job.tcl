# Equivalence job file

# Read -top, -clocks, -libs, -findings, -budget and -threads
array set option $argv

# Quote a list for the job
proc quoted {words} {
  return "\[[join [lmap word $words {string cat ' $word '}] {, }]\]"
}

# Let an x of the RTL take any value only where the reference says the RTL leaves values open
set golden_x free
set handle [open $option(-findings)]
foreach line [split [read $handle] \n] {
  set kind [lindex [split $line] 0]
  if {$kind in {x undriven full_case parallel_case}} {
    puts stderr "write_job: the reference has $kind ($line), so an x of the RTL may take any value"
    set golden_x dont_care
  }
}
close $handle

# Write the job, with its inputs in in/ below the folder where it runs
puts "input_paths:"
puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: '$option(-top)'"
puts "verilog_design2_top: '$option(-top)'"
puts "liberty_files: [quoted $option(-libs)]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: [quoted $option(-clocks)]"

# Several clocks leave glitches and crossings to the timing and crossing checks
if {[llength $option(-clocks)] > 1} {
  puts "control_rule: off"
}

puts "constants: {scan_en: 0}"
puts "hints: \['in/stages'\]"
puts "budget_wall_s: $option(-budget)"
puts "threads: $option(-threads)"
puts "report_json: report.json"
puts "log_file: eqcheck.log"
