# frp_top last slew repair on the routed ECO layout

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)
source $flow/open.tcl
source $flow/report.tcl
source $flow/hop_midway.tcl
set_thread_count $::env(THREADS)
open_stage eco
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the markers of a route report
proc route_markers {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

# Signal nets with a pin over the given limit, held ones at their own limit and the others at the second
proc slow_signal_nets {held_limit_ps other_limit_ps} {
    set block [ord::get_db_block]
    set nets {}
    foreach {limit held} [list $held_limit_ps 1 $other_limit_ps 0] {
        set_max_transition $limit [current_design]
        with_output_to_variable violators { report_check_types -max_slew -violators }
        foreach line [split $violators "\n"] {
            if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> pin_name]} continue
            set pin [get_pins -quiet $pin_name]
            if {![llength $pin]} continue
            set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] != $held} continue
            dict set nets [$net getName] 1
        }
    }
    set_max_transition 320 [current_design]
    return [dict keys $nets]
}

# Split each net that the ECO's rounds left over the limit at the middle of its driver and loads
# The ECO's rounds split a held net only towards far loads more than 60 um above or below its driver, and route a
# net with a detour again. In the trial of commit 00bc105 (run closure_4) one net was left: hop_half87304, from a
# midway repeater in the spine to the channel repeater hop_repeater7828 50 um west and 36 um south of it, whose
# route turned 95 um north out of the crowded channel on M6 and M7, twice, and reached 495 ps at SS in sign-off.
# Each such net now gets a repeater halfway between its driver and the mean of its loads, wherever they lie, and
# both pieces may take M4 to M7, so that they can leave the M6 and M7 tracks of the channel.
# Other nets are left to the ECO's repair, which works on the flow's extraction. In the first layout of commit
# 17e2d37 (run closure_5) a row stage's flop drove an inverter 27 um away over 110 um of detoured wire, which
# read 363 ps at SS in sign-off, so those over 300 ps in this extraction are split too.
set slew_limit 285
set other_limit 300
set rounds 4
set split 0
for {set round 1} {$round <= $rounds} {incr round} {
    read_open_parasitics $build $rules
    set left [slow_signal_nets $slew_limit $other_limit]
    puts "eco_slew: round $round, [llength $left] nets over the limits"
    if {![llength $left]} break
    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing $inst }
    }
    global_route -start_incremental
    set routed {}
    foreach name $left {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set loads {}
        set load_x 0.0
        set load_y 0.0
        set held_cells {}
        foreach term [$net getITerms] {
            if {[[$term getInst] isDoNotTouch]} { lappend held_cells [[$term getInst] getName] }
            if {[$term isOutputSignal]} continue
            lassign [$term getAvgXY] found x y
            lappend loads "[[$term getInst] getName]/[string map {[ \\[ ] \\]} [[$term getMTerm] getName]]"
            set load_x [expr {$load_x + $x}]
            set load_y [expr {$load_y + $y}]
        }
        if {![llength $loads]} continue
        set x [expr {($driver_x + $load_x / [llength $loads]) / 2.0 / $dbu}]
        set y [expr {($driver_y + $load_y / [llength $loads]) / 2.0 / $dbu}]
        if {[llength $held_cells]} { unset_dont_touch [get_cells $held_cells] }
        unset_dont_touch [get_nets $name]
        set repeater [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $loads] \
            -location [list $x $y] -buffer_name hop_middle -net_name hop_piece]
        set output [get_nets -of_objects [get_pins [get_full_name $repeater]/Y]]
        set_net_routing -layers M4-M7 [get_nets $name]
        set_net_routing -layers M4-M7 $output
        set_dont_touch [get_nets $name]
        set_dont_touch $output
        set_dont_touch $repeater
        if {[llength $held_cells]} { set_dont_touch [get_cells $held_cells] }
        lappend routed $name [get_full_name $output]
        incr split
        puts [format "eco_slew: round %d, %s split at (%.1f, %.1f) um" $round $name $x $y]
    }
    foreach inst $standing { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $standing { $inst setPlacementStatus PLACED }
    foreach name $routed {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/eco_slew_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
    set routes 1
    while {[route_markers $build/eco_slew_drc.rpt] > 50 && $routes < 4} {
        puts "eco_slew: round $round route left [route_markers $build/eco_slew_drc.rpt] markers, routing on"
        detailed_route -output_drc $build/eco_slew_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
        incr routes
    }
    if {[info exists ::env(ECO_FINISH_HOOK)]} {
        source $::env(ECO_FINISH_HOOK)
    }
}
read_open_parasitics $build $rules
set left [slow_signal_nets $slew_limit $other_limit]
puts "eco_slew: $split nets split, [llength $left] left over $slew_limit ps (held) or $other_limit ps"

# Write the layout, then time it afresh
write_db $build/eco_slew.odb
extract_parasitics -for_timing -ext_model_file $rules
report_stage eco_slew
detailed_route -check_only -output_drc $build/eco_slew_check_drc.rpt
puts "eco_slew: [route_markers $build/eco_slew_check_drc.rpt] markers in the check"
puts "eco_slew: done"
