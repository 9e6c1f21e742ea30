# Utilization of one layout

source flow/common.tcl

set database $::env(DATABASE)
set stage $::env(STAGE)
if {![file readable $database]} {
  error "utilization: $database is missing"
}
read_db $database
puts "utilization: reading $database"

# Sum the areas
# Taps and ties count as cells. Fill and decap are core spacers in the kit's LEF, and they are left out. The unused
# spares count as cells too, and are summed apart for the figure without them.
set cell_area 0.0
set tap_area 0.0
set spare_area 0.0
set spacer_area 0.0
set macro_area 0.0
set cells 0
set spares 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_SPACER" || [regexp {FILL|DECAP} [$master getName]]} {
    set spacer_area [expr {$spacer_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {$type eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    }
    if {[spare_cell $inst]} {
      set spare_area [expr {$spare_area + $area}]
      incr spares
    }
  }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
if {$cells == 0 || $free_area <= 0} {
  error "utilization: $database has $cells cells and [format %.1f $free_area] um2 of free core"
}

# Print the figures
puts [format "utilization %s: %.1f%%, %d cells of %.1f um2 (taps %.1f um2, spares %.1f um2) over %.1f um2 (core\
  %.1f um2 less macros %.1f um2), fill and decap %.1f um2 left out" $stage [expr {100.0 * $cell_area / $free_area}] \
  $cells $cell_area $tap_area $spare_area $free_area $core_area $macro_area $spacer_area]
puts [format "utilization %s without spares: %.1f%%, %d cells of %.1f um2, %d spares of %.1f um2 left out" $stage \
  [expr {100.0 * ($cell_area - $spare_area) / $free_area}] [expr {$cells - $spares}] [expr {$cell_area - $spare_area}] \
  $spares $spare_area]
