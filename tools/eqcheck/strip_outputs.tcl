# Output ports off a netlist copy

# Read the top, the netlist, the copy and the ports to remove
lassign $argv top source target
set ports [lrange $argv 3 end]

set handle [open $source]
set text [read $handle]
close $handle

# Find the module
if {![regexp -indices "\\mmodule\\s+\\\\?[string map {. \\.} $top]\\s*\\(" $text found]} {
  puts stderr "strip_outputs: no module $top in $source"
  exit 1
}
set start [lindex $found 0]
set header_end [string first ";" $text $start]
set body_end [string first "endmodule" $text $header_end]
set header [string range $text $start $header_end]
set body [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]

foreach port $ports {
  # Drop the port from the header
  set count [regsub -all "\\s*\\m$port\\M\\s*,|,\\s*\\m$port\\M(\\s*\\))" $header {\1} header]
  if {$count != 1} {
    puts stderr "strip_outputs: port $port is not in the header of $top"
    exit 1
  }

  # Declare it as a wire, so that its drivers stay in place
  set count [regsub "\\moutput\\s+(wire\\s+)?(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;" $body "wire \\2$port;" body]
  if {$count != 1} {
    puts stderr "strip_outputs: no output declaration of $port in $top"
    exit 1
  }
  puts "strip_outputs: $port of $top is now a wire"
}

set handle [open $target w]
puts -nonewline $handle [string range $text 0 [expr {$start - 1}]]$header$body[string range $text $body_end end]
close $handle
