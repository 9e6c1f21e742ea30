# Flow checks on bad inputs

source flow/common.tcl

open_stage place slow 0

set checks 0
set wrong 0

# Run a check that must stop with the given message
proc expect_failure {check expected} {
  global checks wrong
  incr checks
  if {![catch {uplevel #0 $check} message]} {
    puts "flow-bad: $check passed a bad input"
    incr wrong
  } elseif {[string first $expected $message] < 0} {
    puts "flow-bad: $check stopped for another reason: $message"
    incr wrong
  } else {
    puts "flow-bad: $check failed as it must: $message"
  }
}

# Name a missing port
set ::env(SDC) tests/cases/flow_bad_port.sdc
report_step "reading $::env(SDC)"
expect_failure read_constraints "names an object that is not in the design"

# Leave the update inputs untimed
set ::env(SDC) tests/cases/flow_bad_delays.sdc
report_step "reading $::env(SDC)"
read_constraints
expect_failure check_timed_endpoints "unconstrained endpoints"

# Push a macro past the core edge
set core [[block] getCoreArea]
set macro [lindex [find_blocks *] 0]
set shift [expr {[$core xMin] - [dbu 0.5] - [[$macro getBBox] xMin]}]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $shift}] $y
report_step "moved [$macro getName] 0.5 um west of the core"
expect_failure check_blocks "block [$macro getName] lies outside the core"

# Open one cell's VDD pin
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} break
}
[$inst findITerm VDD] disconnect
report_step "disconnected [$inst getName]/VDD"
expect_failure check_supplies "supply pins are not on VDD or VSS"

if {$wrong > 0} {
  puts "flow-bad: $wrong of $checks checks did not fail as they must"
  exit 1
}
puts "flow-bad: $checks of $checks checks failed as they must"
