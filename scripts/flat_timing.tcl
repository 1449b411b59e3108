# Flat timing of both levels by neighbour pair

source [file join [file dirname [info script]] flat_load.tcl]
set report_path [need FLAT_REPORT]

# Name the pins of each neighbour pair
# A pair is every path through the partition pins that join the two neighbours, so both directions of a
# handshake fall into one pair.
proc boundary {index patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet u_port$index/$pattern] {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        puts "Error: flat: no pin of u_port$index matches $patterns"
        exit 1
    }
    return $pins
}

set pairs {}
foreach index $partitions {
    set row [expr {$index % 4}]
    set side [expr {$index < 4 ? "west" : "east"}]
    set stage "g_row\[$row\].u_${side}_stage"
    lappend pairs [list "$stage -> u_port$index spine" [boundary $index {spine_* rst_n}]]
    lappend pairs [list "u_time_base -> u_port$index time" [boundary $index {time_*}]]
    lappend pairs [list "u_port$index <-> $stage request" [boundary $index {request_*}]]
}
foreach side {west east} first {0 4} {
    lappend pairs [list "top -> u_port$first ring" [boundary $first {ring_in_*}]]
    for {set index [expr {$first + 1}]} {$index < $first + 4} {incr index} {
        lappend pairs [list "u_port[expr {$index - 1}] -> u_port$index ring" [boundary $index {ring_in_*}]]
    }
    set last [expr {$first + 3}]
    lappend pairs [list "u_port$last -> top ring return" [boundary $last {ring_out_*}]]
}
foreach index $partitions {
    lappend pairs [list "top <-> u_port$index scan" [boundary $index {scan_in* scan_out*}]]
}

# Measure one check over some paths
# Each endpoint's worst path counts once, and the total is over every endpoint that misses.
proc measure {delay through} {
    set options [list -path_delay $delay -endpoint_path_count 1]
    if {[llength $through]} {
        lappend options -through $through
    }
    set worst [find_timing_paths {*}$options -group_path_count 1]
    if {![llength $worst]} {
        return {}
    }
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths {*}$options -group_path_count 1000000 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr failing
    }
    list $wns $tns $failing [get_full_name [get_property [lindex $worst 0] startpoint]] \
        [get_full_name [get_property [lindex $worst 0] endpoint]]
}

# Report every pair and the whole design
set report [open $report_path w]
puts $report [join {mode corner pair check wns_ps tns_ps failing startpoint endpoint} \t]
set negative 0
set missing 0
foreach pair [concat $pairs [list [list "all paths" {}]]] {
    lassign $pair label through
    foreach delay {max min} check {setup hold} {
        set figures [measure $delay $through]
        if {![llength $figures]} {
            puts [format "flat: %-44s %-5s no constrained path" $label $check]
            puts $report [join [list $mode $corner $label $check none none 0 - -] \t]
            incr missing
            continue
        }
        lassign $figures wns tns failing start end
        puts [format "flat: %-44s %-5s WNS %8.1f ps  TNS %10.1f ps  %5d failing" $label $check $wns $tns $failing]
        puts $report [join [list $mode $corner $label $check [format %.1f $wns] [format %.1f $tns] $failing $start $end] \t]
        if {$wns < 0} {
            incr negative
            puts "flat:   worst from $start to $end"
        }
    }
}
close $report

# Judge
if {$missing} {
    puts "Error: flat: $missing checks found no constrained path"
    exit 1
}
if {$negative} {
    puts "flat: FAIL, $negative checks with negative slack in $mode at $corner"
    exit 1
}
puts "flat: PASS, no negative slack in $mode at $corner"
