# Partition boundary timing in the flat run

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
source [file join [file dirname [info script]] flat_load.tcl]
set report_path [need BOUNDARY_REPORT]

# Read the period and the setup uncertainty
set period [get_property [get_clocks clk] period]
set uncertainty 0.0
set handle [open $::env(FLAT_SDC)]
foreach line [split [read $handle] \n] {
    regexp {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)} $line -> uncertainty
}
close $handle
puts [format "boundary: period %.1f ps, setup uncertainty %.1f ps" $period $uncertainty]

# Interfaces of the partition: name, direction and pin patterns
set interfaces {
    {spine in {spine_* rst_n}}
    {time in {time_*}}
    {request_ready in {request_ready}}
    {request out {request_valid request_venue* request_lines*}}
    {ring_in in {ring_in_*}}
    {ring_out out {ring_out_*}}
    {mac_ready in {mac_tready}}
    {mac out {mac_tdata* mac_tkeep* mac_tlast mac_tvalid}}
    {scan_in in {scan_in*}}
    {scan_out out {scan_out*}}
}

# Read a finite pin figure, or nothing
proc figure {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        return {}
    }
    return $value
}

proc extreme {function values} {
    if {![llength $values]} {
        return {}
    }
    tcl::mathfunc::$function {*}$values
}

proc cell {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

# Collect each partition's register clock arrivals
set late_sums [dict create]
set early_sums [dict create]
set counts [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![regexp {^(u_port\d+)/} [get_full_name $pin] -> owner]} continue
    set late [figure $pin arrival_max_rise]
    set early [figure $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    if {![dict exists $counts $owner]} {
        dict set late_sums $owner 0.0
        dict set early_sums $owner 0.0
    }
    dict set late_sums $owner [expr {[dict get $late_sums $owner] + $late}]
    dict set early_sums $owner [expr {[dict get $early_sums $owner] + $early}]
    dict incr counts $owner
}

# Measure every interface of every partition against its registers' mean clock arrival
set report [open $report_path w]
puts $report [join {mode corner instance interface direction pins tap_late_ps tap_early_ps mean_late_ps mean_early_ps
    late_ps early_ps setup_ps hold_ps worst_pin} \t]
set faults 0
foreach index $partitions {
    set owner u_port$index
    if {![dict exists $counts $owner]} {
        puts "Error: boundary: $owner has no clocked register"
        exit 1
    }
    set mean_late [expr {[dict get $late_sums $owner] / [dict get $counts $owner]}]
    set mean_early [expr {[dict get $early_sums $owner] / [dict get $counts $owner]}]
    set tap [get_pins $owner/clk]
    set tap_late [figure $tap arrival_max_rise]
    set tap_early [figure $tap arrival_min_rise]
    puts [format "boundary: %s tap %.1f / %.1f ps, %d registers at a mean of %.1f / %.1f ps, late / early" \
        $owner $tap_late $tap_early [dict get $counts $owner] $mean_late $mean_early]
    foreach interface $interfaces {
        lassign $interface name direction patterns
        set pins {}
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $owner/$pattern]
        }
        if {![llength $pins]} {
            puts "Error: boundary: no pin of $owner matches $patterns"
            exit 1
        }
        set late ""
        set early ""
        set worst_pin -
        set setups {}
        set holds {}
        foreach pin $pins {
            foreach edge {rise fall} {
                set arrival [figure $pin arrival_max_$edge]
                set soonest [figure $pin arrival_min_$edge]
                set setup [figure $pin slack_max_$edge]
                set hold [figure $pin slack_min_$edge]
                if {$setup ne ""} { lappend setups $setup }
                if {$hold ne ""} { lappend holds $hold }

                # An input counts its latest data after the registers' mean late clock, as the partition's input
                # delays count from its reference register's late clock. An output counts the time that the top
                # takes after the pin before the next edge at the registers' mean early clock, less the setup
                # uncertainty, as its output delays count to the reference register's early clock.
                if {$direction eq "in"} {
                    if {$arrival eq ""} continue
                    set measured [expr {$arrival - $mean_late}]
                    if {$soonest ne "" && ($early eq "" || $soonest - $mean_early < $early)} {
                        set early [expr {$soonest - $mean_early}]
                    }
                } else {
                    if {$arrival eq "" || $setup eq ""} continue
                    set measured [expr {$mean_early + $period - $uncertainty - ($arrival + $setup)}]
                }
                if {$late eq "" || $measured > $late} {
                    set late $measured
                    set worst_pin [get_full_name $pin]
                }
            }
        }
        set setup [extreme min $setups]
        set hold [extreme min $holds]
        if {$setup eq "" && $hold eq ""} {
            puts "boundary: $owner $name has no constrained path"
        }
        if {($setup ne "" && $setup < 0) || ($hold ne "" && $hold < 0)} {
            incr faults
        }
        puts [format "boundary: %-8s %-14s %-3s %4d pins, late %8s ps, early %8s ps, setup %8s ps, hold %8s ps, at %s" \
            $owner $name $direction [llength $pins] [cell $late] [cell $early] [cell $setup] [cell $hold] $worst_pin]
        puts $report [join [list $mode $corner $owner $name $direction [llength $pins] [cell $tap_late] [cell $tap_early] \
            [cell $mean_late] [cell $mean_early] [cell $late] [cell $early] [cell $setup] [cell $hold] $worst_pin] \t]
    }
}
close $report
puts "boundary: $faults interfaces with a negative slack in $mode at $corner"
puts "boundary: done"
