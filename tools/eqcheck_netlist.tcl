#!/usr/bin/env tclsh
# Netlist copy for the equivalence check

lassign $argv source target
set removed [lrange $argv 2 end]
set input [open $source r]
set text [read $input]
close $input

# Drop the removed outputs from the port list
set open [string first "(" $text]
set close [string first ");" $text]
set ports [lmap port [split [string range $text $open+1 $close-1] ,] {string trim $port}]
foreach port $removed {
  if {$port ni $ports} {
    error "eqcheck_netlist: $port is not a port of $source"
  }
}
set kept [lmap port $ports {expr {$port in $removed ? [continue] : $port}}]
set text "[string range $text 0 $open][join $kept ",\n    "][string range $text $close end]"

# Declare them as inner wires
foreach port $removed {
  set pattern "\n output(\\s+\\\[\[^\]\]*\\\])? $port;"
  if {![regsub $pattern $text "\n wire\\1 $port;" text]} {
    error "eqcheck_netlist: no output declaration of $port"
  }
}

set output [open $target w]
puts -nonewline $output $text
close $output
puts "eqcheck_netlist: wrote $target without [join $removed {, }]"
