# frp_top row stage placement

# Measure the spine and the rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_left [[[$block findInst u_port0] getBBox] xMax]
set spine_right [[[$block findInst u_port4] getBBox] xMin]
set row_orient {}
foreach site_row [$block getRows] {
    dict set row_orient [[$site_row getBBox] yMin] [$site_row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [[$block getCoreArea] yMin]

# Find the partition pin that a register drives or reads, through one inverter or buffer at most
proc pin_height {inst partition {depth 2}} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set terms [$net getITerms]
        if {[llength $terms] > 8} continue
        foreach other $terms {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            if {$cell eq $partition} {
                set box [$other getBBox]
                return [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {$depth > 1 && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
                set height [pin_height $cell $partition [expr {$depth - 1}]]
                if {$height ne ""} { return $height }
            }
        }
    }
    return ""
}

# Deal each row stage out over the height of its row
# A stage keeps to its own side of the spine, beside the partition pins, in two columns. Its registers are ranked by
# the height of the partition pin that they drive or read, and the others are spread among them, so the bus leaves
# the spine over the whole row on M6 for M7 above the partition. Packed at one end of the row, as placement left
# them, they gave the bus too few M6 tracks out of the spine.
set column_gap [expr {round(1.7 * $dbu)}]
set edge_gap [expr {round(0.4 * $dbu)}]
set stage_cells {}
foreach row {0 1 2 3} {
    foreach side {west east} index [list $row [expr {$row + 4}]] {
        set partition [$block findInst u_port$index]
        set box [$partition getBBox]
        set pinned {}
        set free {}
        foreach inst [$block getInsts] {
            set plain [string map {\\ {}} [$inst getName]]
            if {![string match "g_row\\\[$row\\\].u_${side}_stage.*" $plain]} continue
            set height [pin_height $inst $partition]
            if {$height eq ""} { lappend free [list $plain $inst] } else { lappend pinned [list $height $plain $inst] }
        }
        set order [lmap item [lsort -integer -index 0 [lsort -index 1 $pinned]] { lindex $item 2 }]
        set count [expr {[llength $pinned] + [llength $free]}]
        set step [expr {[llength $free] ? double($count) / [llength $free] : 0}]
        set position [expr {$step / 2}]
        foreach item [lsort -index 0 $free] {
            set order [linsert $order [expr {min([llength $order], int($position))}] [lindex $item 1]]
            set position [expr {$position + $step}]
        }
        set pitch [expr {([$box yMax] - [$box yMin]) / double($count)}]
        set slot 0
        foreach inst $order {
            set width [[$inst getMaster] getWidth]
            set offset [expr {$edge_gap + ($slot % 2) * $column_gap}]
            set x [expr {$side eq "west" ? $spine_left + $offset : $spine_right - $offset - $width}]
            set target [expr {[$box yMin] + ($slot + 0.5) * $pitch}]
            set y [expr {$row_base + round(($target - $row_base) / $row_height - 0.5) * $row_height}]
            if {![dict exists $row_orient $y]} { error "stages: no row at y $y for [$inst getName]" }
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend stage_cells $inst
            incr slot
        }
        puts "stages: row $row $side stage of $count registers, [llength $pinned] at partition pins, one every [format %.2f [expr {$pitch / $dbu}]] um"
    }
}
