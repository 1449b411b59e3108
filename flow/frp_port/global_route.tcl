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

# Route on the grid. The street's horizontal tracks are left nearly free
# for its buses, because it holds no cells between the junctions. A region
# can only take tracks away, so M2 and M4 are freed on the whole die and
# taken back everywhere but the street.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set street_south 0
set street_north [$die yMax]
set strip_west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  if {[$box yMin] == 0} {
    set street_south [expr {max($street_south, [$box yMax])}]
  } else {
    set street_north [expr {min($street_north, [$box yMin])}]
  }
  set strip_west [expr {max($strip_west, [$box xMax])}]
}
set width [expr {[$die xMax] / $units}]
set height [expr {[$die yMax] / $units}]
set south [expr {$street_south / $units}]
set north [expr {$street_north / $units}]
set west [expr {$strip_west / $units}]
set rest_adjustment [expr {1.0 - (1.0 - $routing_adjustment) / (1.0 - $street_routing_adjustment)}]
foreach layer {M3 M5} {
  set_global_routing_layer_adjustment $layer $vertical_routing_adjustment
}

# The street holds cells between the outer edge and the first bank column
# that it passes, the MAC registers and the outer junction, and in the
# inner junction's read band. Their pins and local wires take M2 and M4
# there as anywhere else.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master || [[$inst getBBox] yMin] != 0} continue
  lappend columns [list [expr {[[$inst getBBox] xMin] / $units}] [expr {[[$inst getBBox] xMax] / $units}]]
}
set columns [lsort -real -index 0 $columns]
set middle [expr {($south + $north) / 2.0}]
set cell_areas [list [list 0 $south [lindex $columns 1 0] $north] \
  [list [lindex $columns 2 1] [expr {$middle - $read_band / 2.0}] [lindex $columns 3 0] [expr {$middle + $read_band / 2.0}]]]
foreach layer {M2 M4} {
  set_global_routing_layer_adjustment $layer $street_routing_adjustment
  foreach area [list [list 0 0 $width $south] [list 0 $north $width $height] [list $west $south $width $north] {*}$cell_areas] {
    set_global_routing_region_adjustment $area -layer $layer -adjustment $rest_adjustment
  }
}
# Take tracks back at the street's corners by each channel's pin edges. The
# buses there drop out of the street into the channel mouths, and their
# vias leave the router too few of the street's tracks.
set corners 0
for {set index 0} {$index < [llength $columns]} {incr index} {
  lassign [lindex $columns $index] column_west column_east
  if {[lindex $bank_columns $index] eq "MY"} {
    set edge_x $column_east
    set corner_x [list [expr {$edge_x - 1.0}] [expr {$edge_x + $corner_reach}]]
  } else {
    set edge_x $column_west
    set corner_x [list [expr {$edge_x - $corner_reach}] [expr {$edge_x + 1.0}]]
  }
  foreach corner_y [list [list $south [expr {$south + $corner_depth}]] [list [expr {$north - $corner_depth}] $north]] {
    foreach layer {M2 M4} {
      set_global_routing_region_adjustment [list [lindex $corner_x 0] [lindex $corner_y 0] [lindex $corner_x 1] [lindex $corner_y 1]] \
        -layer $layer -adjustment $corner_routing_adjustment
    }
    incr corners
  }
}
puts "global_route: $corners street corners at $corner_routing_adjustment on M2 and M4"
puts "global_route: street from 0 to $west um, $south to $north um, M2 and M4 at $street_routing_adjustment, elsewhere [format %.3f $rest_adjustment] more"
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
