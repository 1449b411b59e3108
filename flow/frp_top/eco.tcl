# frp_top ECO on the routed layout

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)
source $flow/open.tcl
source $flow/report.tcl
source $flow/hop_midway.tcl
set_thread_count $::env(THREADS)
open_stage detailed_route
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $rules
report_stage eco_start

# Collect the registers below each root of the top's own trees
proc registers_below {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || [[$term getMTerm] getIoType] eq "OUTPUT"} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
            foreach out [$inst getITerms] {
                if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend found {*}[registers_below [$out getNet]]
                }
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend found "[string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]"
        }
    }
    return $found
}
set roots {}
foreach net [$block getNets] {
    if {[string match clk_local_* [$net getName]]} {
        dict set roots [$net getName] [registers_below $net]
    }
}

# Give each root's mean late arrival at the slow corner on the extracted wires
proc root_late {pins} {
    set sum 0.0
    foreach name $pins {
        set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
    }
    expr {$sum / max(1, [llength $pins])}
}
set tap_late 0.0
foreach index {0 1 2 3 4 5 6 7} {
    set tap_late [expr {$tap_late + [get_property [get_pins u_port$index/clk] arrival_max_rise] / 8.0}]
}

# Delay the early roots to the middle one on the routed wires
# The tree step balanced the roots on its own extraction of the routed clock. A root that has come out more than
# 25 ps before the middle one since then gets delay cells right behind its driver, routed at once. Late roots are
# left, so that one of them does not delay all the others.
set pad_cell BUFx2_ASAP7_75t_L
set step 15.0
set means {}
dict for {root pins} $roots {
    dict set means $root [root_late $pins]
}
set sorted [lsort -real [dict values $means]]
set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
set added 0
global_route -start_incremental
dict for {root mean} $means {
    set count [expr {int(floor(($middle - $mean - 10.0) / $step))}]
    puts [format "eco: %s late %.1f ps over %d registers, %d delay cells" $root $mean \
        [llength [dict get $roots $root]] $count]
    if {$count <= 0} continue
    set net [$block findNet $root]
    set driver [[$net getFirstOutput] getInst]
    set box [$driver getBBox]
    set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    unset_dont_touch [get_cells [$driver getName]]
    unset_dont_touch [get_nets $root]
    set trims {}
    for {set index 0} {$index < $count} {incr index} {
        lappend trims [insert_buffer -buffer_cell $pad_cell -net [get_nets $root] -location $location \
            -buffer_name clk_trim_$root -net_name clk_trim_$root]
    }
    set_dont_touch $trims
    set_dont_touch [get_cells [$driver getName]]
    incr added $count
}
puts [format "eco: taps at %.1f ps late, early roots aimed at %.1f ps, %d delay cells" $tap_late $middle $added]
if {$added} {
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/eco_trim_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
    extract_parasitics -for_timing -ext_model_file $rules
} else {
    global_route -end_incremental
}

# Take the outside reference register once
# The outside inputs' hold and setup margins below are derived against it from the two extractions. A fixed 20 ps
# hold aim stood in for them until run closure_2, and its padding cost the ingest inputs their setup at SS (-2.5 ps
# into u_ingest_east.buffer_data[0][17]), while the trade of such buffers left -18.9 ps of hold at FF.
# The SDC took its reference when this session read it, before the wires were extracted, so the register is read
# back from the launch clock path of an outside input's hold report.
set outside_inputs [get_ports {ingest_west_tdata[*] ingest_west_tkeep[*] ingest_west_tlast ingest_west_tvalid
                               ingest_east_tdata[*] ingest_east_tkeep[*] ingest_east_tlast ingest_east_tvalid
                               replay_start rst_n prefetch_tready}]
proc session_reference {port} {
    with_output_to_variable text [list report_checks -path_delay min -corner fast -from $port -format full_clock_expanded]
    set previous ""
    foreach line [split $text "\n"] {
        if {[string match "*input external delay*" $line]} {
            if {[regexp {\s(\S+/CLK)\s+\(} $previous -> name] && [llength [get_pins -quiet $name]] == 1} {
                return $name
            }
            break
        }
        if {[string trim $line] ne ""} { set previous $line }
    }
    error "eco: no reference register in the hold report from [get_full_name $port]:\n$text"
}
set reference [session_reference [get_ports replay_start]]
puts "eco: [llength $outside_inputs] outside inputs repaired against $reference"

# Repair setup, hold at both corners and slews on extracted wires
# Hold pads with the kit's delay cells, which are barred elsewhere. The make include may name a script that
# repairs in the layout tool's own commands, else one plain round runs here.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Sign-off's extraction read hold at FF up to 10 ps worse than the repair's own (run top_hops_ports), so the repair
# aims 15 ps over.
set hold_margin 30
set slew_margin 20
set min_routing_layer M2
set max_routing_layer M7

# Gather the clock skew of hold paths at both corners, in ps
# The skew of a path is what hold takes from the clock: its capture clock arrival less its launch clock arrival and
# less the pessimism removed on their common branch, plus the uncertainty. Without ends, the paths are those that end
# under the slack, else those that end at the given pins. Each path is kept by start pin, end pin and corner, with
# its capture clock pin and skew, the pins as objects. Paths from the outside inputs have no launch clock and are
# left out.
proc hold_clock_skews {slack_ps {ends {}} {starts {}}} {
    set skews [dict create]
    foreach corner {slow fast} {
        if {[llength $starts]} {
            set found [find_timing_paths -path_delay min -corner $corner -from $starts -to $ends -group_path_count 1]
        } elseif {[llength $ends]} {
            set found [find_timing_paths -path_delay min -corner $corner -to $ends \
                           -group_path_count 10000000 -endpoint_path_count 8]
        } else {
            set found [find_timing_paths -path_delay min -corner $corner -slack_max $slack_ps \
                           -group_path_count 10000000 -endpoint_path_count 4]
        }
        foreach end $found {
            set clock_path [$end target_clk_path]
            set start [get_property $end startpoint]
            if {$clock_path in {NULL {}} || [$start is_top_level_port]} continue
            set key [list $start [[$end path] pin] $corner]
            if {![dict exists $skews $key]} {
                dict set skews $key [list [$clock_path pin] [expr {-[$end clk_skew] * 1e12}]]
            }
        }
    }
    return $skews
}

# Gather the early and late clock arrival of some clock pins, by corner and pin name, in ps
# Each time is read from the timer's arrival report at one corner: early before the colon, late after it.
proc pin_edges {pins} {
    set found [dict create]
    set head "(clk ^) r "
    foreach corner {slow fast} {
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            set at [string first $head $text]
            if {$at < 0} continue
            if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
                dict set found $corner [get_full_name $pin] [list $early $late]
            }
        }
    }
    return $found
}

# Gather the early and late clock arrival of every register clock pin
# Registers clocked on the rising edge only; the SRAMs and the clock gates are left out, as the outside reference's
# choice leaves them out.
proc register_edges {} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        set gates 0
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gates 1 }
        }
        if {!$gates} { lappend pins $pin }
    }
    set found [pin_edges $pins]
    foreach corner {slow fast} {
        if {![dict exists $found $corner]} {
            error "eco: no register clock arrival read at the $corner corner"
        }
        puts "eco: clock arrivals of [dict size [dict get $found $corner]] of [llength $pins] registers read at the $corner corner"
    }
    return $found
}

# Give the registers that may be the outside reference at one corner
# The SDC takes the register nearest the mean of the arrivals midway between early and late. Between this layout
# and the repaired one the mean moves by a fraction of a picosecond, and about 1,500 registers lie within a
# picosecond of it (run closure_3 predicted u_config_decoder.east_queue[0][40] at FF, and sign-off took
# u_ingest_west.buffer_data[2][96]). So every register whose midway arrival lies within the window of the mean is
# a candidate, and the margins below take the worst of them.
proc reference_candidates {edges window} {
    set midway [dict map {name pair} $edges { expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0} }]
    set mean [expr {[tcl::mathop::+ {*}[dict values $midway]] / [dict size $midway]}]
    # Widen the window to the nearest register where none lies within it
    set nearest [tcl::mathfunc::min {*}[lmap time [dict values $midway] { expr {abs($time - $mean)} }]]
    if {$nearest > $window} {
        puts [format "eco: no register within %.1f ps of the mean arrival %.1f ps, the nearest is %.2f ps off" \
            $window $mean $nearest]
        set window $nearest
    }
    set found {}
    dict for {name time} $midway {
        if {abs($time - $mean) <= $window} { lappend found $name }
    }
    return $found
}

# Give the earliest early and the latest late arrival among some registers
proc edge_bounds {edges names} {
    set early {}
    set late {}
    foreach name $names {
        lassign [dict get $edges $name] one two
        set early [expr {$early eq "" ? $one : min($early, $one)}]
        set late [expr {$late eq "" ? $two : max($late, $two)}]
    }
    list $early $late
}

# Gather the hold slack of every output port at the fast corner, by port name, in ps
proc output_hold_slacks {} {
    set found [dict create]
    foreach end [find_timing_paths -path_delay min -corner fast -to [all_outputs] -group_path_count 10000000 \
                     -endpoint_path_count 1] {
        dict set found [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
    if {![dict size $found]} {
        error "eco: no output port with a hold check"
    }
    return $found
}

# Derive the hold margin of each capture clock pin from the two extractions
# Sign-off's extraction prices the clock tree's wide wires at the layer's default width, where the flow's takes their
# drawn width, so the tree's branches come out apart by a different amount in each. For the repair only, the capture
# clock pin of each path that ends under the repair's margin in sign-off's extraction carries, on top of the SDC's
# hold uncertainty, the largest rise in clock skew from the flow's extraction to sign-off's among those paths, at
# either corner. Paths up to twice that margin are taken, because the setup repair can speed them. The test
# controls are freed meanwhile, so that the scan links between the rows are gathered with the functional paths.
set hold_target $hold_margin
set sdc [open $::env(LEVEL_SDC)]
if {![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)} [read $sdc] -> base]} {
    error "eco: no hold uncertainty in $::env(LEVEL_SDC)"
}
close $sdc
set sdc [open $::env(LEVEL_SDC)]
if {![regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)} [read $sdc] -> setup_base]} {
    error "eco: no setup uncertainty in $::env(LEVEL_SDC)"
}
close $sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# The outside inputs' paths, by input port and capture clock pin, and the capture pins that are no register's
# (the clock gates that an input enables), whose arrivals are read beside the registers'
set outside_pairs [dict create]
set outside_ports [dict create]
set outside_clocks [dict create]
foreach end [find_timing_paths -path_delay min -corner fast -from $outside_inputs -group_path_count 10000000 \
                 -endpoint_path_count 4] {
    set clock_path [$end target_clk_path]
    if {$clock_path in {NULL {}}} continue
    set name [get_full_name [$clock_path pin]]
    set start [get_property $end startpoint]
    dict set outside_pairs [get_full_name $start] $name 1
    if {![dict exists $outside_ports [get_full_name $start]]} {
        set port [get_ports -quiet [get_full_name $start]]
        if {[llength $port] != 1} {
            error "eco: the outside input [get_full_name $start] is not found as one port"
        }
        dict set outside_ports [get_full_name $start] $port
    }
    dict set outside_clocks $name [$clock_path pin]
}

read_open_parasitics $build $rules
set open_edges [register_edges]
set open_gates [pin_edges [lmap name [dict keys $outside_clocks] {
    if {[dict exists $open_edges fast $name]} continue
    dict get $outside_clocks $name
}]]
set open_skews [hold_clock_skews $hold_target]
set open_outputs [output_hold_slacks]
set ends [lsort -unique [lmap key [dict keys $open_skews] { lindex $key 1 }]]
puts [format "eco: %d hold paths to %d ends under %.0f ps in sign-off's extraction" [dict size $open_skews] \
    [llength $ends] $hold_target]
extract_parasitics -for_timing -ext_model_file $rules
set flow_edges [register_edges]
set flow_gates [pin_edges [lmap name [dict keys $outside_clocks] {
    if {[dict exists $flow_edges fast $name]} continue
    dict get $outside_clocks $name
}]]
set flow_skews [hold_clock_skews $hold_target $ends]
set flow_outputs [output_hold_slacks]
set margins [dict create]
set missing 0
dict for {key entry} $open_skews {
    lassign $key start end corner
    lassign $entry clock open_skew
    if {![dict exists $flow_skews $key]} {
        set single [hold_clock_skews $hold_target $end $start]
        if {![dict exists $single $key]} {
            incr missing
            continue
        }
        dict set flow_skews $key [dict get $single $key]
    }
    set gap [expr {$open_skew - [lindex [dict get $flow_skews $key] 1]}]
    if {![dict exists $margins $clock] || $gap > [dict get $margins $clock]} {
        dict set margins $clock $gap
    }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Derive the outside inputs' and outputs' margins from the two extractions
# An outside input's hold check takes its capture register's late arrival and the reference register's early
# arrival; no common branch is credited (the hold report of run closure_3 shows no reconvergence pessimism on these
# paths, in either timer). Its setup check takes the capture's early and the reference's late arrival. Run
# closure_3 took both registers' midway arrivals instead, and sign-off's extraction, whose clock paths are about
# 120 ps longer at FF, spreads early and late further apart: hold then missed by 4.4 ps on 126 ingest ends. This
# session's SDC takes its reference on the flow's extraction, and sign-off takes one of the candidates on its own;
# the flat check over both levels takes sign-off's register and extraction, so the same view. For the repair only,
# each outside input takes the largest rise of its capture pins' hold skew from this session's view to sign-off's,
# at the fast corner, and each capture clock pin the fall of its setup skew as setup uncertainty at the slow
# corner.
set window 1.0
set bounds [dict create]
foreach corner {fast slow} {
    set candidates [reference_candidates [dict get $open_edges $corner] $window]
    dict set bounds $corner open [edge_bounds [dict get $open_edges $corner] $candidates]
    dict set bounds $corner flow [dict get $flow_edges $corner $reference]
    dict set bounds $corner session [dict get $open_edges $corner $reference]
    puts [format "eco: %d candidates for sign-off's outside reference at the %s corner, early %.1f and late %.1f ps in its extraction; this session's reference early %.1f and late %.1f ps in the flow's, %.1f and %.1f ps in sign-off's" \
        [llength $candidates] $corner {*}[dict get $bounds $corner open] {*}[dict get $bounds $corner flow] \
        {*}[dict get $bounds $corner session]]
}
proc capture_edge {registers gates corner name} {
    if {[dict exists $registers $corner $name]} { return [dict get $registers $corner $name] }
    if {[dict exists $gates $corner $name]} { return [dict get $gates $corner $name] }
    return {}
}
set hold_gaps [dict create]
set outside_setup [dict create]
dict for {name pin} $outside_clocks {
    set open_fast [capture_edge $open_edges $open_gates fast $name]
    set flow_fast [capture_edge $flow_edges $flow_gates fast $name]
    set open_slow [capture_edge $open_edges $open_gates slow $name]
    set flow_slow [capture_edge $flow_edges $flow_gates slow $name]
    if {![llength $open_fast] || ![llength $flow_fast] || ![llength $open_slow] || ![llength $flow_slow]} {
        puts "eco: no clock arrival at $name, its outside paths keep the SDC's margins"
        continue
    }
    # Hold at the fast corner: capture late less reference early
    set view [expr {[lindex $flow_fast 1] - [lindex [dict get $bounds fast flow] 0]}]
    set signoff [expr {[lindex $open_fast 1] - [lindex [dict get $bounds fast open] 0]}]
    dict set hold_gaps $name [expr {$signoff - $view}]
    # Setup at the slow corner: capture early less reference late
    set view [expr {[lindex $flow_slow 0] - [lindex [dict get $bounds slow flow] 1]}]
    set signoff [expr {[lindex $open_slow 0] - [lindex [dict get $bounds slow open] 1]}]
    dict set outside_setup $pin [expr {$view - $signoff}]
}

# The hold margin of each outside input, the largest rise among its capture pins, stands as its minimum input delay
# below the SDC's 0 ps, for the repair only. As hold uncertainty on the capture clock pins, in the trial of commit
# 00bc105 (run closure_4), the margins padded the registers' own internal paths too, and the top's hold buffers
# came to 11.86% of its cell area against the limit of 10%.
set reference_pin [get_pins $reference]
set port_gaps [dict create]
dict for {port captures} $outside_pairs {
    set gap 0.0
    foreach name [dict keys $captures] {
        if {[dict exists $hold_gaps $name]} { set gap [expr {max($gap, [dict get $hold_gaps $name])}] }
    }
    dict set port_gaps $port $gap
}
set lowered 0
set outside_widest 0.0
dict for {port gap} $port_gaps {
    if {$gap <= 0} continue
    set_input_delay -clock clk -reference_pin $reference_pin -min [expr {-$gap}] [dict get $outside_ports $port]
    incr lowered
    set outside_widest [expr {max($outside_widest, $gap)}]
}
set setup_widened 0
dict for {pin gap} $outside_setup {
    if {$gap <= 0} continue
    set_clock_uncertainty -setup [expr {$setup_base + $gap}] $pin
    incr setup_widened
}
puts [format "eco: %d outside inputs to %d capture clock pins, %d of them repaired for hold with up to %.1f ps more, %d capture pins for setup with a wider margin" \
    [dict size $outside_pairs] [dict size $outside_clocks] $lowered $outside_widest $setup_widened]

set widened 0
set widest 0.0
dict for {clock gap} $margins {
    if {$gap <= 0} continue
    set_clock_uncertainty -hold [expr {$base + $gap}] $clock
    incr widened
    set widest [expr {max($widest, $gap)}]
}
foreach {clock gap} [lrange [lsort -stride 2 -index 1 -real -decreasing $margins] 0 9] {
    puts [format "eco: hold margin %.1f ps at %s" $gap [get_full_name $clock]]
}
puts [format "eco: %d capture clock pins repaired for hold with up to %.1f ps over the SDC's %.1f ps, %d paths not found in the flow's extraction" \
    $widened $widest $base $missing]

# An output's hold at the fast corner, as the flat check reads it
# The flat check's timer takes the outside reference register's late arrival for an output's hold, less the
# pessimism of the common clock branch, where sign-off's takes its early arrival (run closure_2: -6.4 ps into
# scan_out[16] and -5.0 ps into mac6_tdata[61] in the flat check, at least +32.1 ps in sign-off). This session's
# timer reads outputs as the flat check does, so each output's rise in need from this view to the flat one is its
# fall in slack from the flow's extraction to sign-off's here, plus the rise of sign-off's latest candidate's late
# arrival over this session's reference in sign-off's extraction. The largest rise among the outputs that come
# within the margin of the paths gathered above (30 ps) in that prediction is put on the reference register's clock
# pin as hold uncertainty, for the repair only: the output checks take the uncertainty of that pin (a 50 ps
# uncertainty there took 42 ps from mac6_tdata[55] in the flat check's timer).
set shift [expr {[lindex [dict get $bounds fast open] 1] - [lindex [dict get $bounds fast session] 1]}]
set output_gap 0.0
set output_near 0
set output_worst ""
dict for {name open_slack} $open_outputs {
    if {![dict exists $flow_outputs $name]} continue
    set predicted [expr {$open_slack - $shift}]
    if {$predicted >= $hold_target} continue
    incr output_near
    set gap [expr {[dict get $flow_outputs $name] - $predicted}]
    if {$gap > $output_gap} {
        set output_gap $gap
        set output_worst $name
    }
}
if {$output_gap > 0} {
    set own 0.0
    dict for {clock gap} $margins {
        if {[get_full_name $clock] eq $reference} { set own [expr {max($own, $gap)}] }
    }
    set_clock_uncertainty -hold [expr {$base + max($own, $output_gap)}] $reference_pin
}
puts [format "eco: %d outputs within %.0f ps of hold in the flat view (reference %.1f ps later), margin %.1f ps on the reference register's clock pin, most at %s" \
    $output_near $hold_target $shift $output_gap $output_worst]

if {[info exists ::env(ECO_HOOK)]} {
    source $::env(ECO_HOOK)
} else {
    set standing [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set standing [$inst getName] [$inst getLocation]
        }
    }
    global_route -start_incremental
    repair_design -case_ports -slew_margin [expr {$slew_margin / 2}]
    repair_timing -setup -setup_margin 0
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin [expr {$hold_margin / 2}] -max_buffer_percent 10
    set_dont_use $hold_cells

    # Legalize the new and resized cells around the others, which are locked meanwhile
    set locked {}
    dict for {name location} $standing {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getLocation] eq $location} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "eco: [expr {[llength [$block getInsts]] - [dict size $standing]}] cells more than before, [llength $locked] held in place"
    global_route -end_incremental
    detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer
}

# Split the hops that the routed wires leave near the slew limit
# See hop_midway.tcl. Each round reads OpenROAD's extraction, splits the held nets over 285 ps, 5% under the lowest
# limit of a partition pin (302 ps), and routes them again, until a round finds none or eleven rounds have run. With
# this tool's extraction, three rounds at 290 ps ahead of the repair left 6 pins over in sign-off, up to 426 ps (run
# top_midway), so the rounds now judge the repaired wires. Five rounds at 300 ps still left 8 held nets over in the
# last count, among them a half routed 90 um out of its way in the fourth round that reached 334 ps at
# u_port4/spine_data[508] in sign-off (run top_hold_extraction). Cells that stand are locked while the repeaters are
# legalized, and only the split nets are routed again.
# The route of each round is mended before the next extraction. In run closure_1 the fourth round's route ended with
# 13,193 markers, the fifth round's route then rerouted the nets around them, and 14 held nets came out over the
# limit again after a round that had split one; seven rounds left 12, and hop_split11032 read 399.5 ps in sign-off
# on a 254 um wire between pins 157 um apart.
proc route_markers {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

set slew_limit 285
set split_rounds 11
for {set round 1} {$round <= $split_rounds + 1} {incr round} {
    read_open_parasitics $build $rules
    if {$round > $split_rounds} {
        split_slow_hops $slew_limit 1
        break
    }
    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing $inst }
    }
    global_route -start_incremental
    set split_nets [split_slow_hops $slew_limit]
    if {![llength $split_nets]} {
        global_route -end_incremental
        break
    }
    foreach inst $standing { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $standing { $inst setPlacementStatus PLACED }
    foreach name $split_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/eco_midway_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

    # Route on from the wires left while the router has not closed
    # In run closure_2 the fifth round's route began with 1,558 markers among the spine's hops on M6 and M7, grew to
    # 11,487, and the mending left them all. A second call went on from such wires to none in run closure_1.
    set routes 1
    while {[route_markers $build/eco_midway_drc.rpt] > 50 && $routes < 4} {
        puts "eco: round $round route left [route_markers $build/eco_midway_drc.rpt] markers, routing on"
        detailed_route -output_drc $build/eco_midway_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
        incr routes
    }
    if {[info exists ::env(ECO_FINISH_HOOK)]} {
        source $::env(ECO_FINISH_HOOK)
    }
}

# The make include may name a script that mends the router's markers in the layout tool's own commands; it runs after
# each split round's route. In the seventh round of run top_hold_extraction the router left one spacing marker beside
# the clock root's wide M7 wire.

# Trade hold buffers that cost setup for a fast buffer
# The repair padded the MAC ready inputs, which had 0.1 ps of hold at FF and 74 ps of setup at SS left, with a
# buffer of 74 ps at SS. A buffer whose output misses setup takes a fast SLVT buffer of about 25 ps at SS in its
# place. The kit's smallest delay cell took 109 ps there.
extract_parasitics -for_timing -ext_model_file $rules
set small [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set traded {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || [$inst getMaster] eq $small} continue
    set output [get_pins -quiet [$inst getName]/Y]
    if {[llength $output] && [get_property $output slack_max] < 0} {
        lappend traded $inst
    }
}

# Give a held net's driver that is over its capacitance limit the next size of its kind
# Repair leaves the held hops alone, and the drivers that placement did not size may be too weak for them.
set over {}
with_output_to_variable violators { report_check_types -max_capacitance -violators }
foreach line [split $violators "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> name pin]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^(.*x)([0-9]+)(f?_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> stem size tail]} continue
        foreach larger [list [expr {$size + 1}] [expr {$size + 2}] [expr {$size + 3}]] {
            set master [[ord::get_db] findMaster "$stem$larger$tail"]
            if {$master ne "NULL"} {
                lappend over [list $inst $master]
                break
            }
        }
    }
}
puts "eco: [llength $over] drivers over their capacitance limit sized up"
if {[llength $traded] || [llength $over]} {
    global_route -start_incremental
    foreach inst $traded {
        $inst swapMaster $small
    }
    foreach entry $over {
        lassign $entry inst master
        $inst swapMaster $master
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/eco_trade_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -droute_time_limit 300
    set routes 1
    while {[route_markers $build/eco_trade_drc.rpt] > 50 && $routes < 4} {
        puts "eco: trade route left [route_markers $build/eco_trade_drc.rpt] markers, routing on"
        detailed_route -output_drc $build/eco_trade_drc.rpt -bottom_routing_layer $min_routing_layer \
            -top_routing_layer $max_routing_layer
        incr routes
    }
    if {[info exists ::env(ECO_FINISH_HOOK)]} {
        source $::env(ECO_FINISH_HOOK)
    }
}
puts "eco: [llength $traded] hold buffers on late paths traded for [$small getName]"

# Write the repaired layout, then time it afresh
write_db $build/eco.odb
extract_parasitics -for_timing -ext_model_file $rules
report_stage eco
source $flow/clock_report.tcl
detailed_route -check_only -output_drc $build/eco_check_drc.rpt
puts "eco: done"
