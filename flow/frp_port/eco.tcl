# Port partition ECO on the routed layout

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

open_stage detailed_route
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Mend the router's last markers, then repair setup, hold and slew on
# extracted wires. The make include may name a script that does this in the
# layout tool's own commands, else one plain round runs here.
if {[info exists ::env(ECO_HOOK)]} {
  source $::env(ECO_HOOK)
} else {
  detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
  extract_parasitics -for_timing -ext_model_file $rules
  report_stage eco_start
  global_route -start_incremental
  repair_design -case_ports -slew_margin [expr {$slew_margin / 2}]
  repair_timing -setup -setup_margin 0
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin [expr {$hold_margin / 2}]
  set_dont_use $hold_cells
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
}

# Write the repaired layout, then time it afresh
write_db $build/eco.odb
extract_parasitics -for_timing -ext_model_file $rules
report_stage eco
detailed_route -check_only -output_drc $build/eco_check_drc.rpt
