# frp_top placement

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

# Source the layout tool's own checks, where the make include names them
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# Read the floorplan
source $flow/libraries.tcl
read_db $build/floorplan.odb
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Keep SLVT for the clock trunk and tree
# The level may hold at most 32% SLVT cells, and the tree's repeaters need most of that share.
set_dont_use {*_ASAP7_75t_SL}
set_routing_layers -signal M2-M7 -clock M4-M7

# Place the row stages, then the other cells
source $flow/stages.tcl
global_placement -density 0.6
foreach inst $stage_cells {
    $inst setPlacementStatus PLACED
}

# Release the unit regions
# They only steer global placement, because repair buffers join no region and would be legalized outside.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Lift the spine buses to M6 and M7
# A net of one hop (from one row stage to the next, or from the north band to the first) runs on these layers,
# over the partitions' spine-side strips, which the partitions leave free above M5, and is kept from repair.
# Priced at the average layer, each would take two or three buffers, which must stand in the spine, and each
# buffer draws the bus back into the spine. Longer nets are buffered anyway and keep every layer, because
# held to M6 and M7 between buffers in the spine they went round by two or three times their length.
set dbu [$block getDbUnitsPerMicron]
set spine_nets {}
set hop_nets {}
foreach inst [$block getInsts] {
    if {![string match {g_row\\\[*\\\].u_*_stage.*} [$inst getName]]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set low 1e12
        set high -1e12
        foreach other [$net getITerms] {
            set box [$other getBBox]
            set low [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
        }
        set span [expr {($high - $low) / double($dbu)}]
        if {$span > 100} { dict set spine_nets [$net getName] 1 }
        if {$span > 100 && $span < 260} { dict set hop_nets [$net getName] 1 }
    }
}
set_net_routing -layers M6-M7 [get_nets [dict keys $hop_nets]]
set_dont_touch [get_nets [dict keys $hop_nets]]
puts "place: [dict size $spine_nets] spine nets longer than half a row, [dict size $hop_nets] of one hop on M6 and M7"
estimate_parasitics -placement

# Repair slews, loads and long wires
repair_design
detailed_placement

# Repair setup on the placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing and room
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $build/place_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $build/place_worst.rpt
report_failing_paths -format tsv -file $build/place_failing.tsv
source $flow/room.tcl

write_db $build/placed.odb
write_def $build/placed.def
puts "place: done"
