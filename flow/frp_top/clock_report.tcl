# frp_top clock arrivals

# Report the arrival at each partition clock pin, and their spread on early and on late edges
set early_taps {}
set late_taps {}
foreach index {0 1 2 3 4 5 6 7} {
    set pin [get_pins u_port$index/clk]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend early_taps $early
    lappend late_taps $late
    puts [format "clock: u_port%d/clk %.1f to %.1f ps, early to late" $index $early $late]
}
proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}
puts [format "clock: partition pins within %.1f ps early and %.1f ps late" [spread $early_taps] [spread $late_taps]]

# Report the top's own registers, midway between early and late as the port budgets count them
set times {}
set latest 0.0
foreach pin [all_registers -clock_pins] {
    if {[string match u_port* [get_full_name $pin]]} continue
    set late [get_property $pin arrival_max_rise]
    lappend times [expr {([get_property $pin arrival_min_rise] + $late) / 2.0}]
    set latest [expr {max($latest, $late)}]
}
set times [lsort -real $times]
puts [format "clock: %d top registers from %.1f to %.1f ps, mean %.1f ps" [llength $times] \
    [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
puts [format "clock: latest late arrival at a top register %.1f ps" $latest]
report_clock_skew
