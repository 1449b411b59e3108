# frp_top clock trunk and H-tree

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

# Read the placement
source $flow/libraries.tcl
read_db $build/placed.odb
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set repeater_pitch 160.0

# Find the clock pin and the partitions' clock pins
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
lassign [centre [[$block findBTerm clk] getBBox]] pin_x pin_y
foreach index {0 1 2 3 4 5 6 7} {
    set partition [$block findInst u_port$index]
    if {$partition eq "NULL"} { error "htree: u_port$index is missing" }
    set clock_pin($index) [$partition findITerm clk]
    lassign [centre [$clock_pin($index) getBBox]] x($index) y($index)
}

# Derive the tree from the partition pins
# Row taps sit on the spine between the two clock pins of a row, and each branch point halves the rows below it,
# so every path from the root to a partition pin has the same length.
set spine_x [expr {($x(0) + $x(4)) / 2.0}]
foreach row {0 1 2 3} {
    set tap_y($row) [expr {($y($row) + $y([expr {$row + 4}])) / 2.0}]
}
set pair_y(north) [expr {($tap_y(0) + $tap_y(1)) / 2.0}]
set pair_y(south) [expr {($tap_y(2) + $tap_y(3)) / 2.0}]
set root_y [expr {($pair_y(north) + $pair_y(south)) / 2.0}]
set trunk_y [expr {([[$block getCoreArea] yMin] + [[[$block findInst u_port3] getBBox] yMin]) / 2.0 / $dbu}]
puts [format "htree: pin (%.1f, %.1f), trunk at y %.1f, spine at x %.1f, root at y %.1f" $pin_x $pin_y $trunk_y $spine_x $root_y]

# Place one repeater and give it an output net
proc repeater {name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::repeater $name]
    set half_width [expr {[$::repeater getWidth] / 2}]
    set half_height [expr {[$::repeater getHeight] / 2}]
    $inst setLocation [expr {round($x * $::dbu) - $half_width}] [expr {round($y * $::dbu) - $half_height}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::tree_nets $name
    lappend ::tree_cells $name
    return $output
}

# Detach every sink from the clock pin
set clock_net [$block findNet clk]
set sinks {}
foreach term [$clock_net getITerms] {
    lappend sinks $term
    $term disconnect
}
set tree_nets {}
set tree_cells {}

# Run the trunk east along the south band and north up the spine
set trunk_points {}
set span [expr {$spine_x - $pin_x}]
set steps [expr {int(ceil($span / $repeater_pitch))}]
for {set step 0} {$step < $steps} {incr step} {
    lappend trunk_points [list [expr {$pin_x + $step * $span / $steps}] $trunk_y]
}
set span [expr {$root_y - $trunk_y}]
set steps [expr {int(ceil($span / $repeater_pitch))}]
for {set step 0} {$step < $steps} {incr step} {
    lappend trunk_points [list $spine_x [expr {$trunk_y + $step * $span / $steps}]]
}
set net $clock_net
set index 0
foreach point $trunk_points {
    set net [repeater clk_trunk_$index {*}$point $net]
    incr index
}
puts "htree: trunk of $index repeaters"

# Branch from the root to the row pairs and the rows
set root [repeater clk_root $spine_x $root_y $net]
foreach side {north south} rows {{0 1} {2 3}} {
    set pair [repeater clk_${side}_pair $spine_x $pair_y($side) $root]
    foreach row $rows {
        set tap($row) [repeater clk_tap_row$row $spine_x $tap_y($row) $pair]
    }
}

# Load every tap alike: its two partitions and one buffer for the top's own sinks
foreach row {0 1 2 3} {
    $clock_pin($row) connect $tap($row)
    $clock_pin([expr {$row + 4}]) connect $tap($row)
    set local($row) [repeater clk_local_row$row $spine_x $tap_y($row) $tap($row)]
}

# Hang the top's own sinks on the nearest tap
# Cells north of the first row's tap join that tap, so the north band forms one local tree there.
set count [dict create 0 0 1 0 2 0 3 0]
foreach term $sinks {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [centre [$inst getBBox]] cell_x cell_y
    set best 0
    foreach row {1 2 3} {
        if {abs($cell_y - $tap_y($row)) < abs($cell_y - $tap_y($best))} { set best $row }
    }
    $term connect $local($best)
    dict incr count $best
}
dict for {row sinks_on_tap} $count {
    puts "htree: row $row tap drives two partitions and a local tree of $sinks_on_tap top sinks"
}

# Legalize and hold the repeaters
detailed_placement
foreach name $tree_cells {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells $tree_cells]
set_net_routing -layers M6-M7 [get_nets $tree_nets]

# Build the local trees and those behind the clock gates
set local_nets [lmap row {0 1 2 3} { $local($row) getName }]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} { lappend local_nets [$gated getName] }
    }
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $local_nets -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_enable
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

# Report the taps and the registers
estimate_parasitics -placement
source $flow/clock_report.tcl

write_db $build/htree.odb
write_def $build/htree.def
puts "htree: done"
