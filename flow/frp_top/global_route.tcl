# frp_top global route and repair

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)
source $flow/open.tcl
source $flow/report.tcl
set_thread_count $::env(THREADS)
open_stage htree

# Keep the spine hops from repair
# Each hop has one driver beside its registers and meets its cycle on M6 and M7 as it stands. Handed to repair
# after the route, they were given buffers in the spine, and their new nets, held to M6 and M7 there, took setup
# from -181 to -981 ps and left 12% of the die over what detailed routing can fill.
set hops 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]} {
        incr hops
    }
}
puts "global_route: $hops spine hops kept as placed"

# Leave M7 in the spine to the clock and the vias
# Both ends of a spine hop lie in the spine, so the route runs the hop straight down the spine on M7, where the
# vias up to the hops and the wide clock trunk leave too few tracks: detailed routing then stopped with a million
# shorts, most of them on M7 in the spine. With no M7 in the spine on the grid the hops run over the partitions'
# strips, and M6 and M7 keep 30% back for the vias and line ends that the grid does not see.
set block [ord::get_db_block]
set spine_left [expr {[[[$block findInst u_port0] getBBox] xMax] / double([$block getDbUnitsPerMicron])}]
set spine_right [expr {[[[$block findInst u_port4] getBBox] xMin] / double([$block getDbUnitsPerMicron])}]
set die_top [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
set_global_routing_layer_adjustment M6-M7 0.3
set_global_routing_region_adjustment [list $spine_left 0 $spine_right $die_top] -layer M7 -adjustment 1.0
set_global_routing_region_adjustment [list $spine_left 0 $spine_right $die_top] -layer M6 -adjustment 0.2

# Keep through wires off M6 at the ring crossings
# The ring wires jog on M6 between the pins of two rows, and bus wires that passed there left them no room.
source $flow/ring_windows.tcl
set dbu [$block getDbUnitsPerMicron]
foreach window [ring_windows 2.0 6.0] {
    set_global_routing_region_adjustment [lmap value $window { expr {$value / double($dbu)} }] -layer M6 -adjustment 0.6
}

# Route on the grid, then time the clock on its extraction
# Edges over their cut capacity that still have free tracks are taken as they are.
global_route -allow_congestion -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
read_spef $build/htree_clock.spef
report_stage route_estimate

# Repair loads, slews and setup on the routes
# The clock is timed on its extraction from the tree step, because the estimate from the grid prices the routed
# 0.16 um trunk at the least width and put the north band about 85 ps behind the rows. Hold waits for the ECO.
global_route -start_incremental
source $flow/hop_repeaters.tcl
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
estimate_parasitics -global_routing
read_spef $build/htree_clock.spef
report_stage global_route

write_db $build/global_route.odb
puts "global_route: done"
