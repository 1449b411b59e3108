# frp_top floorplan

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

# Source the layout tool's own checks, where the make include names them
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# Read technology, cells and the partition abstract
read_lef $::env(TECH_LEF)
foreach lef [list {*}$::env(CELL_LEFS) $::env(PORT_LEF)] {
    read_lef $lef
}
source $flow/libraries.tcl

# Read the netlist and the functional constraints
read_verilog $build/synth/layout.v
link_design $::env(LEVEL_TOP)

# Source the layout tool's settings of the top, where the make include names them
if {[info exists ::env(TOOL_SETTINGS)]} {
    source $::env(TOOL_SETTINGS)
}
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_port(\d+)$} [$inst getName] -> index]} {
        dict set partitions $index $inst
    }
}
if {[dict size $partitions] != 8} {
    error "expected eight partitions u_port0 to u_port7, found [dict size $partitions]"
}
set master [[dict get $partitions 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts "floorplan: partition [$master getName] is $width x $height um"

# Size the die from the partition outline
set site_width 0.054
set row_height 0.27
set margin 6.0
set spine 12.0
set channel 6.0
set south_band 10.0
set north_margin 10.0

# Give the north band room to keep its own logic
# At 24 um the band's units spilled into the head of the spine, and the junction of the band, the spine and the
# first row held most of the detailed router's violations. At 40 um the band is about a third full after placement.
set north_band 40.0

# Put the spine's edges on the global router's grid
# The router's cells are 0.57 um wide from the die origin. One that the edge of a partition cuts counts only M6
# across it, less the cuts for vias, so an edge inside a cell left the hops crossing it one to three tracks. With
# both edges on cell boundaries the spine is 21 cells, 11.97 um, wide.
set gcell 0.57
set west_x [expr {ceil(($margin + $width) / $gcell) * $gcell - $width}]
set spine [expr {floor($spine / $gcell) * $gcell}]
set die_width [expr {ceil(($west_x + 2 * $width + $spine + $margin) / $site_width) * $site_width}]
set die_height [expr {ceil(($south_band + 4 * $height + 3 * $channel + $north_band + $north_margin) / $row_height) * $row_height}]
puts "floorplan: die is $die_width x $die_height um"

# Keep the core a few rows inside the die
set inset [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list [expr {20 * $site_width}] $inset \
                     [expr {$die_width - 20 * $site_width}] [expr {$die_height - $inset}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the partitions
# The west column runs u_port0 to u_port3 from north to south, and the east column is the same mirrored about the spine.
# The placer snaps each partition onto the tracks, which once moved the east column 24 nm east and the spine to
# 12.024 um, so the west column steps east until its edge is on its grid boundary, and the east column west until
# its edge is on or inside its own.
set west_edge [expr {round(($west_x + $width) * $dbu)}]
set east_edge [expr {$west_edge + round($spine * $dbu)}]
set east_x [expr {$east_edge / double($dbu)}]
dict for {index inst} $partitions {
    set row [expr {$index % 4}]
    set y [expr {$south_band + (3 - $row) * ($height + $channel)}]
    if {$index < 4} {
        set x $west_x
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
        while {[[$inst getBBox] xMax] < $west_edge} {
            set x [expr {$x + 0.006}]
            $inst setPlacementStatus PLACED
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
        }
    } else {
        set x $east_x
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
        while {[[$inst getBBox] xMin] > $east_edge} {
            set x [expr {$x - 0.006}]
            $inst setPlacementStatus PLACED
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
        }
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Swap the top's own flops for scan flops
# The swap makes each flop anew, so it comes ahead of the unit regions, which collect the flops by name.
source $flow/scan_swap.tcl

# Unit regions
source $flow/fences.tcl

# Cut the rows out of the ring crossings
# The grid's M5 straps stand back from each crossing, so rows there would be fed only from the straps beside it,
# 21.6 um apart. Ingest cells placed there in the band dropped 15 mV, and hop repeaters in a row channel 41 mV
# (run top_ir). In the band the cut reaches one M8 pitch above the crossing, so that the cut straps feed no row
# below their first stack. The taps then end each row piece as they do beside a partition.
source $flow/ring_windows.tcl
set rows_top 0
dict for {index inst} $partitions {
    set rows_top [expr {max($rows_top, [[$inst getBBox] yMax])}]
}
set site_width_dbu [expr {round($site_width * $dbu)}]
set cut_rows 0
foreach window [ring_windows 1.0 8.0] {
    lassign $window x0 y0 x1 y1
    if {$y0 >= $rows_top} {
        set y1 [expr {$y1 + round(5.4 * $dbu)}]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set left_sites [expr {($x0 - [$box xMin]) / $site_width_dbu}]
        set right_start [expr {[$box xMin] + (($x1 - [$box xMin] + $site_width_dbu - 1) / $site_width_dbu) * $site_width_dbu}]
        set right_sites [expr {([$box xMax] - $right_start) / $site_width_dbu}]
        set row_y [$box yMin]
        set row_x [$box xMin]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_width_dbu
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL $right_sites $site_width_dbu
        }
        incr cut_rows
    }
}
puts "floorplan: $cut_rows rows cut at the ring crossings"

# Cut rows and place taps
# The outer margins beside the columns keep rows 3.9 um wide for the MAC ports' buffers. A soft blockage keeps
# other logic out of them.
# The taps are the partition's own cell, in the first threshold. Sign-off counts as taps only the cells that the
# top places, so with the RVT tap here every well inside the partitions read as untapped (run top_lvs_wells).
set tap_cell TAPCELL_ASAP7_75t_$::env(PRIMARY_VT)
tapcell -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x 1.08 -halo_width_y 0.54 \
    -row_min_width 3

# Power grid
source $flow/pdn.tcl

# Top pins
source $flow/pins.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
puts "floorplan: done"
