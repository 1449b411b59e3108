#!/usr/bin/env tclsh
# SRAM view for turned banks

# The banks stand turned R90, so their M4 pins face the channel across the
# preferred direction of M4 and every via onto a pin grows M4 metal along
# the pin edge. The kit's abstract obstructs M4 flush to the pin ends and
# starts its supply stripes 0.048 um from them, which leaves about 1,100
# shorts and spacing faults in detailed routing. The macro has no drawn
# layout in the kit, so its obstruction is only the abstract's convention:
# this copy pulls the M4 obstruction back 0.12 um from the pin edge and the
# M4 supply stripes back to 0.10 um, and the channels then route clean.
# The lower layers and every pin stay as the kit has them.

lassign $argv source target
set obstruction_setback 0.120
set stripe_setback 0.100

# Read the kit's view
set input [open $source r]
set lines [split [read $input] \n]
close $input

# Find the pin edge from the signal pins
set pin_edge ""
set pin ""
set use ""
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set use ""
  } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> kind]} {
    set use $kind
  } elseif {$pin ne "" && $use eq "SIGNAL" && [regexp {^\s*RECT\s+(\S+)\s} $line -> x]} {
    if {$pin_edge eq ""} {
      set pin_edge $x
    } elseif {$x != $pin_edge} {
      error "sram_view: pin $pin starts at x $x, not on the pin edge $pin_edge"
    }
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
if {$pin_edge eq ""} {
  error "sram_view: no signal pin in $source"
}

# Move the M4 obstruction and the M4 supply stripes off the pin edge
set output_lines {}
set section ""
set layer ""
set obstructions 0
set stripes 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set section $name
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section OBS
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $section} {
    set section ""
  } elseif {[regexp {^\s*END\s*$} $line] && $section eq "OBS"} {
    set section ""
  }
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer $name
  }
  if {$layer eq "M4" && [regexp {^(\s*RECT\s+)(\S+)(\s+\S+\s+\S+\s+\S+\s*;.*)$} $line -> head x tail]} {
    if {$section eq "OBS"} {
      set x [format %.3f [expr {max($x, $pin_edge + $obstruction_setback)}]]
      set line "$head$x$tail"
      incr obstructions
    } elseif {$section in {VDD VSS}} {
      set x [format %.3f [expr {max($x, $pin_edge + $stripe_setback)}]]
      set line "$head$x$tail"
      incr stripes
    }
  }
  lappend output_lines $line
}
if {$obstructions == 0 || $stripes == 0} {
  error "sram_view: found $obstructions M4 obstructions and $stripes M4 stripes in $source"
}

# Write the copy
file mkdir [file dirname $target]
set output [open $target w]
puts -nonewline $output [join $output_lines \n]
close $output
puts "sram_view: wrote $target, $obstructions M4 obstruction and $stripes M4 stripes set back from the pin edge at x $pin_edge"
