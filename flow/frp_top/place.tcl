# frp_top placement

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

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

# Place the cells
global_placement -density 0.6

# Release the unit regions
# They only steer global placement, because repair buffers join no region and would be legalized outside.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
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
