# frp_top ECO on the routed layout

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)
source $flow/open.tcl
source $flow/report.tcl
set_thread_count $::env(THREADS)
open_stage detailed_route
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
extract_parasitics -ext_model_file $rules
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

# Delay the early roots to the latest one on the routed wires
# The tree was balanced on placement estimates. A root that comes out more than a delay cell early gets delay
# cells right behind its driver, and the router then joins them.
set pad_cell BUFx2_ASAP7_75t_L
set step 15.0
set latest 0.0
set means {}
dict for {root pins} $roots {
    dict set means $root [root_late $pins]
    set latest [expr {max($latest, [dict get $means $root])}]
}
global_route -start_incremental
set added 0
dict for {root mean} $means {
    set count [expr {int(round(($latest - $mean) / $step))}]
    puts [format "eco: %s late %.1f ps over %d registers, %d delay cells" $root $mean \
        [llength [dict get $roots $root]] $count]
    if {$count <= 0} continue
    set net [$block findNet $root]
    set driver [[$net getFirstOutput] getInst]
    set box [$driver getBBox]
    set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    unset_dont_touch [get_cells [$driver getName]]
    unset_dont_touch [get_nets $root]
    for {set index 0} {$index < $count} {incr index} {
        set_dont_touch [insert_buffer -buffer_cell $pad_cell -net [get_nets $root] -location $location \
            -buffer_name clk_trim_$root -net_name clk_trim_$root]
    }
    set_dont_touch [get_cells [$driver getName]]
    incr added $count
}
puts [format "eco: taps at %.1f ps late, roots aimed at %.1f ps, %d delay cells" $tap_late $latest $added]

# Repair setup and hold on extracted wires, and route what changed
# Cells in place are locked around legalization, so only the new and resized ones move.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set standing [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set standing [$inst getName] [$inst getLocation]
    }
}
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 15
set_dont_use $hold_cells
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
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Write the repaired layout, then time it afresh
write_db $build/eco.odb
extract_parasitics -ext_model_file $rules
report_stage eco
detailed_route -check_only -output_drc $build/eco_check_drc.rpt
puts "eco: done"
