# Pin file from a floorplan

source flow/common.tcl

set database $::env(DATABASE)
set pin_file $::env(PIN_FILE)
set source_commit $::env(PIN_COMMIT)
read_db $database
puts "stage input: $database"

# List each signal pin's shapes in microns
set lines {}
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [[block] getBTerms]] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "pins: [$bterm getName] has [llength $pins] pins, expected one"
  }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "pins: [$bterm getName] has [llength $boxes] shapes, expected one"
  }
  set box [lindex $boxes 0]
  lappend lines [format "%-24s %-4s %9.3f %9.3f %9.3f %9.3f" [$bterm getName] [[$box getTechLayer] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set out [open $pin_file w]
puts $out "# Pins of $level: name, layer and shape (x1 y1 x2 y2, um)"
puts $out "# Written by scripts/write_pins.tcl from the $revision floorplan of commit $source_commit; every revision places its pins from it"
puts $out [join $lines \n]
close $out
report_step "wrote [llength $lines] pins to $pin_file"
