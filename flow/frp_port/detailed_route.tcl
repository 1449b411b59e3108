# Port partition detailed route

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

open_stage global_route

# Route on the tracks, M1 to M5
detailed_route -output_drc $build/detailed_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# Count the markers of a router report
proc count_markers {report} {
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# Mend the last markers in the layout tool's own way, where the make
# include names a script for it
set report $build/detailed_route_drc.rpt
set markers [count_markers $report]
if {$markers && [info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

# Stop on any marker left, because extraction refuses shorts and opens
if {$markers} {
  write_db $build/detailed_route_markers.odb
  error "detailed_route: $markers markers left in $report"
}

# Write the routed layout. Its timing is read in the ECO step, because
# extraction refuses opens and shorts, so the step's own end checks time it
# on the global routes.
write_db $build/detailed_route.odb
estimate_parasitics -global_routing
