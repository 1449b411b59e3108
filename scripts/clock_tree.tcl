# Clock insertion, skew, tap spread and clock slew of both levels

source [file join [file dirname [info script]] flat_load.tcl]
set insertion_limit [need INSERTION_LIMIT_PS]
set skew_limit [need SKEW_LIMIT_PS]
set tap_limit [need TAP_SPREAD_LIMIT_PS]
set report_path [need CLOCK_REPORT]
set faults 0

# Collect the sinks: register clock pins and the SRAM clock pins
set sink_names [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sink_names [get_full_name $pin] $pin
}
set macro_sinks 0
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "name == clk"] {
        dict set sink_names [get_full_name $pin] $pin
        incr macro_sinks
    }
}
set sinks [dict values $sink_names]
if {[llength $sinks] == 0 || $macro_sinks == 0} {
    puts "Error: clock: found [llength $sinks] sinks with $macro_sinks SRAM clock pins"
    exit 1
}

# Read the late and early arrival at each sink
set late {}
set early {}
set unclocked 0
foreach pin $sinks {
    set arrival_late [get_property $pin arrival_max_rise]
    set arrival_early [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival_late] || ![string is double -strict $arrival_early]
        || abs($arrival_late) > 1e9} {
        incr unclocked
        continue
    }
    lappend late [list $arrival_late [get_full_name $pin]]
    lappend early [list $arrival_early [get_full_name $pin]]
}
if {$unclocked} {
    puts "clock: $unclocked sinks have no clock arrival"
    incr faults
}
set late [lsort -real -index 0 $late]
set early [lsort -real -index 0 $early]
lassign [lindex $late end] latest latest_pin
lassign [lindex $late 0] soonest soonest_pin
set skew [expr {$latest - $soonest}]
puts [format "clock: %d sinks (%d SRAM), late arrival %.1f to %.1f ps, early from %.1f ps" \
    [llength $late] $macro_sinks $soonest $latest [lindex $early 0 0]]
puts "clock:   latest at $latest_pin, soonest at $soonest_pin"

# Judge insertion and skew
set report [open $report_path w]
puts $report [join {mode corner item figure_ps limit_ps verdict} \t]
proc judge {item figure limit} {
    set verdict [expr {$figure <= $limit ? "ok" : "over"}]
    puts [format "clock: %-32s %8.1f ps, limit %6.1f ps, %s" $item $figure $limit $verdict]
    puts $::report [join [list $::mode $::corner $item [format %.1f $figure] $limit $verdict] \t]
    if {$verdict ne "ok"} {
        incr ::faults
    }
}
judge "insertion delay" $latest $insertion_limit
judge "skew" $skew $skew_limit

# Judge the taps at the partition clock pins
set taps {}
foreach index $partitions {
    set pin [get_pins u_port$index/clk]
    set arrival [get_property $pin arrival_max_rise]
    puts [format "clock: u_port%d/clk late %.1f ps, early %.1f ps" $index $arrival [get_property $pin arrival_min_rise]]
    lappend taps $arrival
}
judge "tap spread" [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}] $tap_limit

# Find a clock-path slew limit in the constraints
# The limit is read from the text, because the timer keeps it only as a check.
set slew_limit ""
foreach path [need SLEW_SDCS] {
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        if {[lindex $words 0] eq "set_max_transition" && "-clock_path" in $words} {
            foreach word [lrange $words 1 end] {
                if {[string is double -strict $word]} {
                    if {$slew_limit eq "" || $word < $slew_limit} {
                        set slew_limit $word
                    }
                    puts "clock: $path limits clock-path slew to $word ps"
                    break
                }
            }
        }
    }
    close $handle
}

# Measure the slew at every clock-tree pin
if {$slew_limit eq ""} {
    puts "clock: no constraint sets set_max_transition -clock_path, so clock slew has no limit to meet"
} else {
    # Walk the tree forward from the clock port, net by net, through every cell that passes the clock
    set worst 0.0
    set worst_pin ""
    set counted 0
    set over 0
    set visited [dict create]
    set drivers [get_ports clk]
    while {[llength $drivers]} {
        set next {}
        foreach driver $drivers {
            set tree_pins [list $driver]
            set nets [get_nets -quiet -of_objects $driver]
            while {[llength $nets]} {
                set net [lindex $nets 0]
                set nets [lrange $nets 1 end]
                foreach pin [get_pins -quiet -of_objects $net] {
                    if {![get_property $pin is_hierarchical]} {
                        lappend tree_pins $pin
                        continue
                    }

                    # Follow the clock into a partition by the net of the same name inside it
                    set inner [get_nets -quiet [get_full_name $pin]]
                    if {[llength $inner] != 1} {
                        puts "Error: clock: no net inside [get_full_name $pin]"
                        exit 1
                    }
                    if {![dict exists $visited net:[get_full_name $inner]]} {
                        dict set visited net:[get_full_name $inner] 1
                        lappend nets $inner
                    }
                }
            }
            foreach pin $tree_pins {
                set name [get_full_name $pin]
                if {[dict exists $visited $name]} continue
                dict set visited $name 1
                set slew [get_property $pin slew_max]
                incr counted
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin $name
                }
                if {$slew > $slew_limit} {
                    incr over
                }
                if {[dict exists $sink_names $name] || [get_property $pin direction] ne "input"} continue
                foreach cell [get_cells -quiet -of_objects $pin] {
                    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                        if {[sta::is_clock $output]} {
                            lappend next $output
                        }
                    }
                }
            }
        }
        set drivers $next
    }
    puts [format "clock: %d clock-tree pins, worst slew %.1f ps at %s, %d over %s ps" $counted $worst $worst_pin $over $slew_limit]
    judge "clock-path slew" $worst $slew_limit
}
close $report

if {$faults} {
    puts "clock: FAIL, $faults clock figures over their limits in $mode at $corner"
    exit 1
}
puts "clock: PASS in $mode at $corner"
