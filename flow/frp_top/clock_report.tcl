# frp_top clock arrivals

# Report the arrival at each partition clock pin
set latest {}
foreach index {0 1 2 3 4 5 6 7} {
    set pin [get_pins u_port$index/clk]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend latest $late
    puts [format "clock: u_port%d/clk %.1f to %.1f ps, early to late" $index $early $late]
}
puts [format "clock: partition pins within %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$latest]}]]

# Report the spread of the top's own registers, midway between early and late as the port budgets count them
set times {}
foreach pin [all_registers -clock_pins] {
    if {[string match u_port* [get_full_name $pin]]} continue
    lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set times [lsort -real $times]
puts [format "clock: %d top registers from %.1f to %.1f ps, mean %.1f ps" [llength $times] \
    [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
report_clock_skew
