# Port partition global placement with scan

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)
source $flow/settings.tcl
set_thread_count $::env(THREADS)

# Source the layout tool's own checks, where the make include names them
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

# Read the floorplan
foreach lib [list {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/floorplan.odb
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)

# Place roughly, for the chain order
global_placement -skip_nesterov_place -density $place_density -random_seed $place_seed

# Stitch the chains
source $flow/scan_stitch.tcl

# Place for timing
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement

# Buffer the wide nets, scan_en among them
repair_design -case_ports
detailed_placement
check_placement
estimate_parasitics -placement

# Report
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 40 -format end > $build/place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $build/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt

# Count the late endpoints by unit, for the owners of the RTL
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end > $build/place_late.rpt
set units {}
set worst {}
set stream [open $build/place_late.rpt]
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+)\s.*\s(-[0-9.]+) \(VIOLATED\)} $line -> endpoint slack]} continue
  set unit [join [lrange [split [lindex [split $endpoint /] 0] .] 0 end-1] .]
  if {$unit eq ""} {
    set unit $::env(LEVEL_TOP)
  }
  dict incr units $unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
}
close $stream
set summary [open $build/place_late_units.rpt w]
puts $summary [format "%-40s %8s %10s" unit endpoints worst_ps]
foreach unit [lsort [dict keys $units]] {
  puts $summary [format "%-40s %8d %10.1f" $unit [dict get $units $unit] [dict get $worst $unit]]
}
close $summary

# Release the channel and junction regions. They shape the global placement
# only, and the buffers of later repairs must be free to stand beside the
# bank pins that they serve.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Write the placed design. The DEF goes without the soft blockages over the
# street, which the database keeps for the later steps.
write_db $build/placed.odb
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
write_def $build/placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_*} $build/placed.v
