# Port partition global route and repair

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)
source $flow/settings.tcl
source $flow/report.tcl
source $flow/open.tcl
set_thread_count $::env(THREADS)

# Source the layout tool's own checks, where the make include names them
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

open_stage clocked

# Route on the grid
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage route_estimate

# Repair on the routes, hold with the delay cells
global_route -start_incremental
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage global_route

# Write the routed grid
write_db $build/global_route.odb
