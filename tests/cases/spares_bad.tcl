# Spare field damage

source flow/common.tcl

set case $::env(SPARES_CASE)
read_db $::env(DATABASE)

# Follow a scan net through buffers and inverters to the next scan input, or to the chain's end
proc next_in_chain {net out_name} {
  set queue [list $net]
  for {set visited 0} {$visited < 1000 && [llength $queue] > 0} {incr visited} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_name} {
        return ""
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  error "spares-bad: the chain is lost at [$net getName]"
}

# Load count of a net, the driver left out
proc loads {net} {
  return [llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
}

switch $case {
  renamed {

    # Pick the longest chain from the stitching report
    set in [open $::env(CHAINS)]
    set lines [split [string trimright [read $in]] \n]
    close $in
    set chain ""
    set longest 0
    foreach line $lines {
      set fields [regexp -inline -all {\S+} $line]
      if {[string is integer -strict [lindex $fields 0]] && [lindex $fields 2] > $longest} {
        set chain [lindex $fields 0]
        set longest [lindex $fields 2]
      }
    }
    if {$chain eq ""} {
      error "spares-bad: no chain in $::env(CHAINS)"
    }

    # Walk it and take the first flop past its middle that links straight to both neighbours and has other loads
    set out_name "$scan_out\[$chain\]"
    set flops {}
    set net [[[block] findBTerm "$scan_in\[$chain\]"] getNet]
    while {[set flop [next_in_chain $net $out_name]] ne ""} {
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    set victim ""
    for {set index [expr {[llength $flops] / 2}]} {$index < [llength $flops] - 1} {incr index} {
      set flop [lindex $flops $index]
      set previous [lindex $flops [expr {$index - 1}]]
      set next [lindex $flops [expr {$index + 1}]]
      set in_net [[$flop findITerm SI] getNet]
      set out_net [[$flop findITerm QN] getNet]
      if {$in_net eq [[$previous findITerm QN] getNet] && $out_net eq [[$next findITerm SI] getNet] &&
          [loads $out_net] > 1} {
        set victim $flop
        break
      }
    }
    if {$victim eq ""} {
      error "spares-bad: chain $chain has no flop linked straight to both neighbours"
    }

    # Take the flop off its chain, as a stitcher that trusted the prefix alone would, and rename it
    # Its scan input loops back to its own output, as before stitching, and the output keeps its logic loads.
    set old_name [$victim getName]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $in_net
    [$victim findITerm SI] disconnect
    [$victim findITerm SI] connect $out_net
    $victim rename spare_$old_name
    puts "spares-bad: renamed $old_name to spare_$old_name and took it off chain $chain of $longest flops"

    # Write the stitching report of the shortened chain
    set out [open $::env(BAD_CHAINS) w]
    foreach line $lines {
      set fields [regexp -inline -all {\S+} $line]
      if {[lindex $fields 0] eq $chain} {
        set line [format "%-4s %-12s %6d  %s -> %s" $chain [lindex $fields 1] [expr {$longest - 1}] [lindex $fields 3] \
          [lindex $fields 5]]
      }
      puts $out $line
    }
    close $out
  }
  moved {

    # Move one spare a site to the east
    set inst [[block] findInst $::env(SPARE)]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [[[lindex [[block] getRows] 0] getSite] getWidth]}] $y
    $inst setPlacementStatus FIRM
    puts "spares-bad: moved [$inst getName] a site to the east"
  }
  removed {

    # Remove one spare
    set inst [[block] findInst $::env(SPARE)]
    odb::dbInst_destroy $inst
    puts "spares-bad: removed $::env(SPARE)"
  }
  used {

    # Use a spare flop and leave its clock on the tie
    # Its output drives the inverter of its own cluster, as an ECO that builds an inverted state bit would.
    set flop [[block] findInst $::env(SPARE)]
    regexp {^(spare_\d+_\d+)_} [$flop getName] -> cluster
    set inverter [[block] findInst ${cluster}_inv0]
    set net [odb::dbNet_create [block] ${cluster}_state]
    [$flop findITerm QN] connect $net
    [$inverter findITerm A] disconnect
    [$inverter findITerm A] connect $net
    puts "spares-bad: [$flop getName] drives [$inverter getName] with its clock on the tie"
  }
  default {
    error "spares-bad: no case $case"
  }
}

# Write the damaged layout and, where asked, its netlist without taps and fill
write_db $::env(BAD_DATABASE)
if {[info exists ::env(BAD_NETLIST)]} {
  set empty_masters [list $tap_master]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach pattern $route_fill_cells {
        if {[string match $pattern [$master getName]]} {
          lappend empty_masters [$master getName]
        }
      }
    }
  }
  write_verilog -remove_cells [lsort -unique $empty_masters] $::env(BAD_NETLIST)
}
puts "spares-bad: wrote $::env(BAD_DATABASE)"
