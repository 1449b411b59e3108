# frp_top ECO on the routed layout

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)
source $flow/open.tcl
source $flow/report.tcl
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

# Aim the repair of the outside inputs' hold 20 ps further over
# Sign-off picks the reference register of the outside clock at each corner in a session of its own. At FF the ingest
# inputs came out 20.5 ps short there (run top_signoff), where this two-corner session had found them met. For the
# repair only, their minimum input delay stands 20 ps below the SDC's. The final step reads the SDC as it is. The
# MAC ready inputs keep theirs, because their setup at SS has only about 15 ps to give.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_inputs [get_ports {ingest_west_tdata[*] ingest_west_tkeep[*] ingest_west_tlast ingest_west_tvalid
                               ingest_east_tdata[*] ingest_east_tkeep[*] ingest_east_tlast ingest_east_tvalid
                               replay_start rst_n}]
set_input_delay {*}$outside -min -20 $outside_inputs
puts "eco: [llength $outside_inputs] outside inputs repaired for hold against [lindex $outside end]"
# The prefetch ready input takes 5 ps: with 20 its hold at FF read +22.8 ps in sign-off and its setup at SS into the
# arbiter's clock gates -2.0 ps (run top_midway).
set_input_delay {*}$outside -min -5 [get_ports prefetch_tready]

# Aim the repair of the band's queue and request registers 10 ps further over
# Requests climb from the partitions through the row stages to the queue in the north band, across the tree's
# branch points. Sign-off's extraction reads the tree's wide wires at the layer's default width, which puts the
# band's branch later against the rows' than the flow's extraction does. The queue missed hold at FF by 13.1 ps on
# 174 ends there, and with its own margin the first row's request registers on the band's roots by 7.6 ps on 12 (run
# top_hops_ports). For the repair only, the hold uncertainty is higher at the clock pins of the queue and of the row
# stage registers that the band's roots clock, and of the config decoder's ring responses, which flat timing on
# sign-off's extraction found 0.9 ps short at FF (run own_checks_final). With 20 ps more the queue read +20.5 ps at
# FF in sign-off, and the hold buffers stood at 10.3% of the top's cell area against 10% (run top_midway), so the
# margin is 10 ps.
set margin_names {}
foreach root {clk_local_west clk_local_centre clk_local_east} {
    foreach name [dict get $roots $root] {
        if {[string match {u_prefetch_arbiter.queue*} $name] || [string match {g_row*} $name] ||
            [string match {u_config_decoder.responses*} $name]} {
            lappend margin_names [string map {[ \\[ ] \\]} $name]
        }
    }
}
set margin_clocks [get_pins $margin_names]
set_clock_uncertainty -hold 18 $margin_clocks
puts "eco: [llength $margin_clocks] queue, row stage and ring response registers on the band's roots repaired for hold with 10 ps more"

# Aim the repair of the row stages on the rows' own roots 20 ps further over
# The scan chains step between the stages of neighbouring rows, whose roots hang off different pair branches. On the
# upright partition's views sign-off's extraction put the north pair's branch 35 ps after the south pair's at FF,
# where the flow's read them within 7 ps, and 106 scan links from row 2 to row 1 missed hold by up to 9.7 ps, one of
# them read +2.0 ps by the flow (run port_upright). For the repair only, the rows' stage registers carry 20 ps more.
set row_names {}
dict for {root names} $roots {
    if {$root in {clk_local_west clk_local_centre clk_local_east}} continue
    foreach name $names {
        if {[string match {g_row*} $name]} {
            lappend row_names [string map {[ \\[ ] \\]} $name]
        }
    }
}
set row_clocks [get_pins $row_names]
set_clock_uncertainty -hold 28 $row_clocks
puts "eco: [llength $row_clocks] row stage registers on the rows' roots repaired for hold with 20 ps more"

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

# Split the hops that the routed wires leave over the slew limit
# See hop_midway.tcl. Each round reads OpenROAD's extraction, splits the held nets over 300 ps, 20 ps under the
# library's limit, and routes them again, until a round finds none or five rounds have run. With this tool's
# extraction, three rounds at 290 ps ahead of the repair left 6 pins over in sign-off, up to 426 ps (run top_midway),
# so the rounds now judge the repaired wires. Cells that stand are locked while the repeaters are legalized, and only
# the split nets are routed again.
source $flow/hop_midway.tcl
foreach round {1 2 3 4 5 6} {
    read_open_parasitics $build $rules
    if {$round == 6} {
        split_slow_hops 300 1
        break
    }
    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing $inst }
    }
    global_route -start_incremental
    set split_nets [split_slow_hops 300]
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
}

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
}
puts "eco: [llength $traded] hold buffers on late paths traded for [$small getName]"

# Write the repaired layout, then time it afresh
write_db $build/eco.odb
extract_parasitics -for_timing -ext_model_file $rules
report_stage eco
source $flow/clock_report.tcl
detailed_route -check_only -output_drc $build/eco_check_drc.rpt
puts "eco: done"
