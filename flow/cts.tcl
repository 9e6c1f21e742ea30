# Clock tree

source flow/common.tcl

# Read the slow and fast views
read_repair_corners
read_db $run_dir/place.odb
read_constraints
set_wire_values
set_dont_use $design_dont_use
set_routing_layers -signal [join $design_signal_layers -] -clock [join $design_clock_layers -]
puts "stage input: $run_dir/place.odb"

# Time clock wires as M5
# The platform's clock estimate is 51 ohm/um, and the tree is routed on M4 to M6 at about 19.
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

# Buffer the ports
# Placement leaves the slice's ports bare, and sign-off wants a buffer at every port that switches.
if {!$repair_buffer_ports} {
  buffer_ports -inputs -outputs
}

# Walk the ungated trunk
# The trunk is every buffer reached from the clock port through buffers alone. Its loads are the clock gates, the
# ungated registers and the further buffers. While the design idles every gate is off, so the trunk is what switches.
proc clock_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no input"
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no output"
}

proc trunk_walk {} {
  global cts_clock_port
  set buffers {}
  set sinks {}
  set nets [list [[[block] findBTerm $cts_clock_port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [signal_loads $net] {
      set inst [$iterm getInst]
      if {[clock_buffer $inst]} {
        lappend buffers $inst
        set output [[cell_output $inst] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

proc trunk_gates {} {
  set gates {}
  foreach iterm [lindex [trunk_walk] 1] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    }
  }
  return $gates
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Worst slew over the signal loads of a net
proc load_slew {net} {
  return [tcl::mathfunc::max {*}[lmap load [signal_loads $net] {get_property [pin_of $load] slew_max}]]
}

proc slow_arrival {iterm} {
  return [pin_arrival [pin_of $iterm] slow]
}

# Gather the gates on the clock port
# Gates spread over the slice need a trunk that reaches every one of them, and the trunk switches while the design
# idles. Placed together at their mean location, they hang on a short trunk, and the wires out to their registers
# switch only while each gate is on.
if {$cts_gate_cluster} {
  set port_net [[[block] findBTerm $cts_clock_port] getNet]
  set gates {}
  foreach iterm [signal_loads $port_net] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string map {/ .} [$inst getName]] in $cts_root_gates} continue
    lappend gates $inst
  }
  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $gates]}]
  set center_y [expr {$sum_y / [llength $gates]}]
  foreach gate $gates {
    $gate setLocation $center_x $center_y
    $gate setPlacementStatus PLACED
  }
  detailed_placement
  foreach gate $gates {
    $gate setPlacementStatus FIRM
  }
  estimate_parasitics -placement
  report_step [format "gathered %d clock gates at (%.1f, %.1f) um" [llength $gates] [microns $center_x] \
    [microns $center_y]]
}

# Build the tree
# The memories stay on the register tree as plain sinks. The tree builder places their clock pins within 10 ps of the
# registers' mean, so they are not taken off and hung back later.
set tree_options {}
if {[llength $cts_tree_buffers] > 0} {
  set tree_options [list -buf_list $cts_tree_buffers]
}
hold_spares
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew {*}$tree_options
report_step "tree built"

# List the tree cells above a clock pin
proc cells_from_port {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    lappend cells [$inst getName]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return $cells
}

# Hang the root gates on the root buffer
# The tree builder hangs a root gate as deep as its branch's insertion delay allows, which differs between revisions.
# Each root gate is moved onto the root buffer's net, and the delay that the skipped cells gave is put back by
# buffers between the gate and its branch, chosen for the least change in the branch's mean arrival at the slow
# corner.
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc branch_arrival {net corner} {
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set total [expr {$total + [pin_arrival [get_pins [$iterm getName]] $corner]}]
    incr count
  }
  return [expr {$total / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gate_index 0
foreach name $cts_root_gates {
  set gate [[block] findInst $name]
  if {$gate eq "NULL"} {
    error "cts: no clock gate $name"
  }
  set clock_pin [$gate findITerm CLK]
  set cells [cells_from_port $clock_pin]
  if {[llength $cells] <= $cts_root_gate_level} {
    report_step "$name: hangs [llength $cells] cells below the clock port, left in place"
    continue
  }
  set branch_net [[$gate findITerm GCLK] getNet]
  set before [branch_arrival $branch_net slow]
  set root_net [[[[block] findInst [lindex $cells end]] findITerm Y] getNet]
  if {$cts_root_gate_level == 2} {
    set root_net [[[[block] findInst [lindex $cells end-1]] findITerm Y] getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $root_net

  # Try one and two buffers of each size
  set location [$gate getLocation]
  set buffers {}
  set input_net $branch_net
  foreach stage {1 2} {
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $cts_root_gate_buffers 0]] \
      clkbuf_root_gate_${gate_index}_$stage]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  set gate_net [odb::dbNet_create [block] clknet_root_gate_${gate_index}_1]
  set middle_net [odb::dbNet_create [block] clknet_root_gate_${gate_index}_2]
  $gate_net setSigType CLOCK
  $middle_net setSigType CLOCK
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $gate_net
  [[lindex $buffers 0] findITerm A] connect $gate_net
  [[lindex $buffers 0] findITerm Y] connect $middle_net
  [[lindex $buffers 1] findITerm A] connect $middle_net
  [[lindex $buffers 1] findITerm Y] connect $branch_net
  set best {}
  foreach first $cts_root_gate_buffers {
    foreach second [list {} {*}$cts_root_gate_buffers] {
      set chain [list $first {*}$second]
      if {[llength $chain] == 1} {
        [[lindex $buffers 1] findITerm Y] disconnect
        [[lindex $buffers 0] findITerm Y] disconnect
        [[lindex $buffers 0] findITerm Y] connect $branch_net
      } else {
        [[lindex $buffers 0] findITerm Y] disconnect
        [[lindex $buffers 0] findITerm Y] connect $middle_net
        [[lindex $buffers 1] findITerm Y] connect $branch_net
      }
      foreach buffer $buffers master $chain {
        if {$master ne ""} {
          $buffer swapMaster [[ord::get_db] findMaster $master]
        }
      }
      estimate_parasitics -placement
      set error [expr {abs([branch_arrival $branch_net slow] - $before)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $chain $error]
      }
    }
  }

  # Keep the best chain
  lassign $best chain error
  [[lindex $buffers 1] findITerm Y] disconnect
  [[lindex $buffers 0] findITerm Y] disconnect
  if {[llength $chain] == 1} {
    [[lindex $buffers 0] findITerm Y] connect $branch_net
    [[lindex $buffers 1] findITerm A] disconnect
    odb::dbInst_destroy [lindex $buffers 1]
    odb::dbNet_destroy $middle_net
  } else {
    [[lindex $buffers 0] findITerm Y] connect $middle_net
    [[lindex $buffers 1] findITerm Y] connect $branch_net
  }
  foreach buffer $buffers master $chain {
    if {$master ne ""} {
      $buffer swapMaster [[ord::get_db] findMaster $master]
    }
  }
  global_connect
  estimate_parasitics -placement
  report_step [format "%s: moved from %d to %d cells below the clock port, branch buffered by %s, slow arrival %.1f ps\
    against %.1f ps before" $name [llength $cells] $cts_root_gate_level [join $chain " and "] \
    [branch_arrival $branch_net slow] $before]
  incr gate_index
}

# Move each gate's own buffers below it
# The tree builder drives a gate whose branch is fast, or far from its parent, through buffers that drive that gate
# alone. Those buffers switch in every cycle although the gate is off. Each such chain is moved behind its gate, next
# to it, so that it switches only while the gate is on. The gate then hangs on the chain's parent net, and the last
# buffer of the chain is sized for the least change in the branch's mean arrival. A move that leaves a pin of the
# parent net over cts_chain_max_slew is taken back.
set chains_moved 0
set chain_buffers_moved 0
set chains_kept 0
set kept {}
if {$cts_gate_chains_below} {
  set moves {}
  foreach gate [trunk_gates] {
    if {[string map {/ .} [$gate getName]] in $cts_root_gates} continue
    set clock_pin [$gate findITerm CLK]
    set chain {}
    set net [$clock_pin getNet]
    while {[llength [signal_loads $net]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} break
      lappend chain [$driver getInst]
      set net [[cell_input [$driver getInst]] getNet]
    }
    if {[llength $chain] == 0} continue
    set branch_net [[$gate findITerm GCLK] getNet]
    set parent_slew [load_slew $net]
    lappend moves [list $gate $chain $net [branch_arrival $branch_net slow] [$clock_pin getNet] $parent_slew]
  }
  set index 0
  set done {}
  foreach move $moves {
    lassign $move gate chain parent_net before old_net parent_slew
    set bottom [lindex $chain 0]
    set top [lindex $chain end]
    set clock_pin [$gate findITerm CLK]
    set gclk [$gate findITerm GCLK]
    set branch_net [$gclk getNet]
    set locations [lmap buffer $chain {$buffer getLocation}]
    $clock_pin disconnect
    $clock_pin connect $parent_net
    set gate_net [odb::dbNet_create [block] clknet_gate_chain_$index]
    $gate_net setSigType CLOCK
    [cell_input $top] disconnect
    $gclk disconnect
    $gclk connect $gate_net
    [cell_input $top] connect $gate_net
    [cell_output $bottom] disconnect
    [cell_output $bottom] connect $branch_net
    odb::dbNet_destroy $old_net
    lassign [$gate getLocation] x y
    foreach buffer $chain {
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    lappend done [list $gate $chain $parent_net $before $gate_net $branch_net $locations [[$bottom getMaster] getName] \
      $parent_slew]
    incr index
  }
  estimate_parasitics -placement

  # Size the last buffer of each chain
  foreach move $done {
    lassign $move gate chain parent_net before gate_net branch_net locations
    set bottom [lindex $chain 0]
    set best {}
    foreach master [lsort -unique [concat [[$bottom getMaster] getName] $cts_root_gate_buffers]] {
      $bottom swapMaster [[ord::get_db] findMaster $master]
      set error [expr {abs([branch_arrival $branch_net slow] - $before)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $master $error]
      }
    }
    $bottom swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  }

  # Take back a move that leaves the gate's clock pin, or a pin of the parent net, over cts_chain_max_slew
  set undone 0
  foreach move $done {
    lassign $move gate chain parent_net before gate_net branch_net locations master parent_slew
    set slew [load_slew $parent_net]
    if {$slew <= $cts_chain_max_slew} {
      incr chains_moved
      incr chain_buffers_moved [llength $chain]
      continue
    }
    report_step [format "%s: chain of %d stays above the gate, the parent net would see %.1f ps of slew (%.1f ps\
      before the moves)" [$gate getName] [llength $chain] $slew $parent_slew]
    set bottom [lindex $chain 0]
    set top [lindex $chain end]
    set clock_pin [$gate findITerm CLK]
    set gclk [$gate findITerm GCLK]
    set old_net [odb::dbNet_create [block] clknet_gate_chain_[incr index]]
    $old_net setSigType CLOCK
    [cell_output $bottom] disconnect
    [cell_output $bottom] connect $old_net
    $clock_pin disconnect
    $clock_pin connect $old_net
    [cell_input $top] disconnect
    [cell_input $top] connect $parent_net
    $gclk disconnect
    $gclk connect $branch_net
    odb::dbNet_destroy $gate_net
    $bottom swapMaster [[ord::get_db] findMaster $master]
    foreach buffer $chain location $locations {
      $buffer setLocation {*}$location
    }
    lappend kept [list $gate $chain $parent_net]
    incr chains_kept
    incr undone
  }
  if {$undone > 0} {
    estimate_parasitics -placement
  }
  report_step "moved $chains_moved chains of $chain_buffers_moved buffers below their gates, $chains_kept kept"
}

# Share the kept chains
# Gates whose chains stay above them and hang on the same parent net through chains of the same length take the
# first gate's chain together, and their own chains are left without loads. A gate joins only while its clock pin's
# slow arrival stays within cts_gate_share_tolerance of where it was and every pin on the shared net and the chain's
# input keeps its slew under the limit, with the chain's last buffer sized for the smallest change.
set chains_shared 0
if {$cts_gate_chains_shared && [llength $kept] > 0} {
  proc gate_clock_arrival {gate} {
    return [pin_arrival [get_pins [$gate getName]/CLK] slow]
  }
  proc chain_slew {chain} {
    set bottom [lindex $chain 0]
    return [expr {max([load_slew [[cell_output $bottom] getNet]], [load_slew [[cell_input $bottom] getNet]])}]
  }
  set groups [dict create]
  foreach entry $kept {
    lassign $entry gate chain parent_net
    dict lappend groups [list [$parent_net getName] [llength $chain]] $entry
  }
  set before [dict create]
  foreach entry $kept {
    set gate [lindex $entry 0]
    dict set before [$gate getName] [gate_clock_arrival $gate]
  }
  dict for {key members} $groups {
    if {[llength $members] < 2} continue
    lassign [lindex $members 0] first chain
    set bottom [lindex $chain 0]
    set shared_net [[cell_output $bottom] getNet]
    set sharing [list $first]
    foreach entry [lrange $members 1 end] {
      set gate [lindex $entry 0]
      set clock_pin [$gate findITerm CLK]
      set own_net [$clock_pin getNet]
      set old_master [[$bottom getMaster] getName]
      $clock_pin disconnect
      $clock_pin connect $shared_net
      lappend sharing $gate
      set best {}
      foreach master [lsort -unique [concat $old_master $cts_root_gate_buffers]] {
        $bottom swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set shift 0.0
        foreach member $sharing {
          set shift [expr {max($shift, abs([gate_clock_arrival $member] - [dict get $before [$member getName]]))}]
        }
        set slew [chain_slew $chain]
        if {$slew <= $cts_max_slew && ($best eq "" || $shift < [lindex $best 1])} {
          set best [list $master $shift]
        }
      }
      if {$best ne "" && [lindex $best 1] <= $cts_gate_share_tolerance} {
        $bottom swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        incr chains_shared
        continue
      }
      # Take the gate back onto its own chain
      $clock_pin disconnect
      $clock_pin connect $own_net
      set sharing [lrange $sharing 0 end-1]
      $bottom swapMaster [[ord::get_db] findMaster $old_master]
    }
  }
  estimate_parasitics -placement
  report_step "$chains_shared gates share another gate's chain"
}

# Remove trunk buffers left without loads
# A gate moved off a buffer that drove it alone leaves that buffer switching for nothing.
set removed 0
while {1} {
  set idle {}
  foreach buffer [lindex [trunk_walk] 0] {
    set net [[cell_output $buffer] getNet]
    if {$net eq "NULL" || [llength [signal_loads $net]] == 0} {
      lappend idle $buffer
    }
  }
  if {[llength $idle] == 0} break
  foreach buffer $idle {
    set net [[cell_output $buffer] getNet]
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
if {$removed > 0} {
  estimate_parasitics -placement
  report_step "removed $removed trunk buffers without loads"
}

# Size the trunk down
# Each trunk buffer, the largest first, takes the smallest cell for which every trunk load keeps its slew under the
# limit and the arrivals at the trunk's sinks move together within cts_trunk_spread. The sinks' arrivals before any
# change are the reference, so the spread counts all the changes together.
set trunk_resized 0
if {$cts_trunk_resize} {
  lassign [trunk_walk] buffers sinks
  set reference [dict create]
  foreach sink $sinks {
    dict set reference [$sink getName] [slow_arrival $sink]
  }
  proc trunk_shift_ok {sinks reference loads} {
    global cts_trunk_spread cts_trunk_latency cts_max_slew
    set shifts {}
    foreach sink $sinks {
      lappend shifts [expr {[slow_arrival $sink] - [dict get $reference [$sink getName]]}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$shifts] - [tcl::mathfunc::min {*}$shifts]}]
    if {$spread > $cts_trunk_spread || [tcl::mathfunc::max {*}$shifts] > $cts_trunk_latency} {
      return 0
    }
    foreach load $loads {
      if {[get_property [pin_of $load] slew_max] > $cts_max_slew} {
        return 0
      }
    }
    return 1
  }
  set order [lsort -decreasing -real -index 1 [lmap buffer $buffers {
    list $buffer [[$buffer getMaster] getWidth]}]]
  foreach entry $order {
    set buffer [lindex $entry 0]
    set old [[$buffer getMaster] getName]
    set width [[$buffer getMaster] getWidth]
    set loads [signal_loads [[cell_output $buffer] getNet]]
    foreach master $cts_trunk_buffers {
      if {[[[ord::get_db] findMaster $master] getWidth] >= $width} continue
      $buffer swapMaster [[ord::get_db] findMaster $master]
      if {[trunk_shift_ok $sinks $reference $loads]} {
        incr trunk_resized
        break
      }
      $buffer swapMaster [[ord::get_db] findMaster $old]
    }
  }
  report_step "sized $trunk_resized of [llength $buffers] trunk buffers down"
}
if {$cts_gate_chains_below || $cts_trunk_resize} {
  global_connect
  estimate_parasitics -placement
}

# Align the slices' clocks with the top's registers
# The tree builder balances each slice's clock pin against the insertion delay of its view, but leaves the slices'
# registers up to 30 ps ahead of the top's. The update inputs run from the top's ports straight into the slices and
# lose that much of their budget, while the update outputs have over 100 ps to spare. A slice that lies more than
# cts_slice_clock_tolerance ahead gets a buffer on its clock pin, chosen to bring it nearest the top's mean. Where
# cts_slice_clock_target is set, the slices aim that many ps behind the mean instead, because routing and repair later
# move them up to 20 ps ahead again.
set slices_aligned 0
if {$cts_slice_clock_align} {
  set slice_target [expr {[info exists cts_slice_clock_target] ? $cts_slice_clock_target : 0}]
  lassign [clock_spread [get_clocks clk] slow] earliest mean latest slew
  proc slice_offset {pin mean} {
    return [expr {[pin_arrival $pin slow] + [slice_insertion slow [get_property $pin slew_max]] - $mean}]
  }
  set index 0
  foreach inst [find_blocks cse_slice] {
    set pin [get_pins [$inst getName]/clk]
    set before [slice_offset $pin $mean]
    if {$before >= $slice_target - $cts_slice_clock_tolerance} continue
    set iterm [$inst findITerm clk]
    set leaf_net [$iterm getNet]
    set driver [[$leaf_net getFirstOutput] getInst]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $cts_slice_clock_buffers 0]] \
      clkbuf_slice_align_$index]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create [block] clknet_slice_align_$index]
    $pin_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $pin_net
    [cell_input $buffer] connect $leaf_net
    [cell_output $buffer] connect $pin_net
    estimate_parasitics -placement
    set best {}
    foreach master $cts_slice_clock_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      set offset [slice_offset $pin $mean]
      if {$best eq "" || abs($offset - $slice_target) < abs([lindex $best 1] - $slice_target)} {
        set best [list $master $offset]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    report_step [format "%s: clock %.1f ps from the top's mean, %.1f ps behind %s" [$inst getName] $before \
      [lindex $best 1] [lindex $best 0]]
    incr slices_aligned
    incr index
  }
  if {$slices_aligned > 0} {
    global_connect
    estimate_parasitics -placement
  }
}

# Check that the root gates stay near the root
# Their branches then stop at one cell while the gate is off, which the idle-power target counts on.
set gate_lines {}
foreach name $cts_root_gates {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "cts: no clock gate $name"
  }
  set cells [cells_from_port [$inst findITerm CLK]]
  set line "$name: [llength $cells] tree cells from the clock port ([join $cells {, }])"
  report_step $line
  lappend gate_lines $line
  if {[llength $cells] > $cts_root_gate_depth} {
    error "cts: $name hangs [llength $cells] cells below the clock port, more than $cts_root_gate_depth"
  }
}

# Order each scan chain by clock leaf
# A shift from one leaf of the tree to another sees the skew and the derated clock paths below their common point,
# which cost a hold buffer in about one link of four when the chains followed placement alone. Each chain keeps its
# flops, but the flops of one leaf now follow each other, in the order in which the chain first reached that leaf.
proc scan_next {net out_name} {
  set queue {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_name} {
      return [list $bterm ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend queue [list $iterm $iterm]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry first current
    set inst [$current getInst]
    if {[[$current getMTerm] getName] eq "SI"} {
      return [list $first $inst]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach bterm [[$output getNet] getBTerms] {
        if {[$bterm getName] eq $out_name} {
          return [list $first ""]
        }
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend queue [list $first $load]
        }
      }
    }
  }
  error "cts: the scan chain is lost at net [$net getName]"
}

proc leaf_net {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc link_length {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

set chain_report {}
set chain_lines {}
foreach {clock_name ports} [expr {$cts_chains_by_leaf ? $scan_chains : {}}] {
  foreach port $ports {

    # Walk the chain
    set start_net [[[block] findBTerm "$scan_in\[$port\]"] getNet]
    set out_name "$scan_out\[$port\]"
    lassign [scan_next $start_net $out_name] entry first_flop
    set start_net [[$first_flop findITerm SI] getNet]
    set order {}
    set old_nets {}
    set net $start_net
    while {1} {
      lassign [scan_next $net $out_name] entry flop
      if {$flop eq ""} {
        set end_pin $entry
        break
      }
      lappend order $flop
      lappend old_nets [[$flop findITerm SI] getNet]
      set net [[$flop findITerm QN] getNet]
    }

    # Group the flops by leaf
    set leaves [dict create]
    foreach flop $order {
      dict lappend leaves [leaf_net $flop] $flop
    }
    set new_order [concat {*}[dict values $leaves]]
    set end [expr {[llength $new_order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![string match $scan_sync_first_stage [[lindex $new_order $index] getName]]} break
    }
    if {$index != $end} {
      set keeper [lindex $new_order $index]
      set new_order [concat [lreplace $new_order $index $index] [list $keeper]]
    }

    # Count the links across leaves
    set crossings_before 0
    set crossings_after 0
    set length_before 0.0
    set length_after 0.0
    foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
      incr crossings_before [expr {[leaf_net $previous] ne [leaf_net $flop]}]
      set length_before [expr {$length_before + [link_length $previous $flop]}]
    }
    foreach previous [lrange $new_order 0 end-1] flop [lrange $new_order 1 end] {
      incr crossings_after [expr {[leaf_net $previous] ne [leaf_net $flop]}]
      set length_after [expr {$length_after + [link_length $previous $flop]}]
    }

    # Stitch again
    set net $start_net
    foreach flop $new_order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    if {[string match *dbBTerm $end_pin]} {
      $end_pin disconnect
    }
    $end_pin connect $net
    foreach old $old_nets {
      if {![catch {$old getName}]} {
        remove_dangling $old
      }
    }

    set line [format "chain %s: %d flops on %d leaves, links across leaves %d before and %d after, link length %.0f um \
      before and %.0f um after" $port [llength $new_order] [dict size $leaves] $crossings_before $crossings_after \
      $length_before $length_after]
    report_step $line
    lappend chain_lines $line
    lappend chain_report [format "%-4s %-12s %6d  %s -> %s" $port $clock_name [llength $new_order] \
      [[lindex $new_order 0] getName] [[lindex $new_order end] getName]]
  }
}
if {$cts_chains_by_leaf} {
  set report [open $run_dir/reports/scan_chains.txt w]
  puts $report "chain clock        flops  first -> last"
  puts $report [join $chain_report \n]
  close $report
}

# Repair the scan enable net
# Case analysis holds the scan enable constant in both modes, so its net has no slew and repairs skip it. It is
# repaired with the case lifted, and the constraints read next put the case back.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
report_step "scan enable repaired with [sta::max_slew_violation_count] slew violations left"

# Time port budgets against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_step "constraints read again with the tree built"

# Repair setup and hold
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin
report_step "setup repaired"
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
report_step "hold repaired"

# Legalize and check
detailed_placement
check_placement -verbose
release_spares
estimate_parasitics -placement
check_timed_endpoints
check_supplies

# Write the summary
set summary {}
lappend summary [format "setup wns %.1f ps, tns %.1f ps (slow)" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
lappend summary [format "hold wns %.1f ps, tns %.1f ps (fast)" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
lappend summary {*}[clock_lines]
lappend summary {*}$gate_lines
lappend summary {*}$chain_lines

set buffers 0
set hold_buffers 0
foreach inst [[block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr buffers
  } elseif {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
lappend summary "clock buffers $buffers, hold buffers $hold_buffers"
lappend summary [format "limit violations: slew %d, capacitance %d, fanout %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
set out [open $run_dir/reports/cts_summary.txt w]
puts $out [join $summary \n]
close $out
puts [join $summary \n]
report_checks -path_delay max -corner slow -group_path_count $report_path_count -digits 1 > $run_dir/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $run_dir/reports/cts_hold.rpt

save_stage cts
