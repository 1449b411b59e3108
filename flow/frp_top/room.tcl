# frp_top room by region

# Outline the spine, bands and channels from the partitions
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set box0 [[$block findInst u_port0] getBBox]
set box4 [[$block findInst u_port4] getBBox]
set box3 [[$block findInst u_port3] getBBox]
set regions [dict create \
    north [list [$core xMin] [$box0 yMax] [$core xMax] [$core yMax]] \
    south [list [$core xMin] [$core yMin] [$core xMax] [$box3 yMin]] \
    spine [list [$box0 xMax] [$box3 yMin] [$box4 xMin] [$box0 yMax]]]
foreach row {0 1 2} {
    set upper [[$block findInst u_port$row] getBBox]
    set lower [[$block findInst u_port[expr {$row + 1}]] getBBox]
    dict set regions channel$row [list [$core xMin] [$lower yMax] [$core xMax] [$upper yMin]]
}

# Sum cell area by the region that holds each centre
set area [dict map {name box} $regions { expr 0.0 }]
set count [dict map {name box} $regions { expr 0 }]
set outside 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set home ""
    dict for {name outline} $regions {
        lassign $outline x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set home $name; break }
    }
    if {$home eq ""} { incr outside; continue }
    dict set area $home [expr {[dict get $area $home] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    dict incr count $home
}

# Print the table
puts [format "room: %-9s %9s %9s %7s %6s" region box_um2 cell_um2 cells util]
dict for {name outline} $regions {
    lassign $outline x0 y0 x1 y1
    set box_area [expr {($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    if {[string match channel* $name]} {
        set box_area [expr {$box_area - ([$box4 xMin] - [$box0 xMax]) * ($y1 - $y0) / $dbu / $dbu}]
    }
    puts [format "room: %-9s %9.0f %9.1f %7d %5.1f%%" $name $box_area [dict get $area $name] \
        [dict get $count $name] [expr {100.0 * [dict get $area $name] / $box_area}]]
}
puts "room: $cells standard cells, $outside outside the spine, bands and channels"
