# frp_top unit regions

# Outline the bands and the spine from the placed partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set north_bottom [[[$block findInst u_port0] getBBox] yMax]
set spine_left [[[$block findInst u_port0] getBBox] xMax]
set spine_right [[[$block findInst u_port4] getBBox] xMin]
set middle [expr {($spine_left + $spine_right) / 2}]
set centre_half [expr {40 * $dbu}]

# Collect registers of units into a region
# Only registers carry their unit's name in the flat netlist, so the logic between them is left to follow.
# Names are matched without the escapes that the database keeps before brackets.
proc fence {name patterns box} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $plain]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "fences: $name holds $count registers"
}

# Ingest units over their own halves of the north band
fence ingest_west {u_ingest_west.*} \
    [list [$core xMin] $north_bottom [expr {$middle - $centre_half}] [$core yMax]]
fence ingest_east {u_ingest_east.*} \
    [list [expr {$middle + $centre_half}] $north_bottom [$core xMax] [$core yMax]]

# Prefetch arbiter, config decoder and time base at the head of the spine
fence north_centre {u_prefetch_arbiter.* u_config_decoder.* u_time_base.* band_* reset_*} \
    [list [expr {$middle - $centre_half}] $north_bottom [expr {$middle + $centre_half}] [$core yMax]]

# Row stages in strips beside their partitions
# The placement script deals each stage's registers out over its row, and the strip keeps the stage's own logic
# beside them. The middle of the spine stays free for the clock tree and the logic that no unit holds.
set strip [expr {round(4.5 * $dbu)}]
foreach row {0 1 2 3} {
    set box [[$block findInst u_port$row] getBBox]
    fence stage_row${row}_west [list "g_row\\\[$row\\\].u_west_stage.*"] \
        [list $spine_left [$box yMin] [expr {$spine_left + $strip}] [$box yMax]]
    fence stage_row${row}_east [list "g_row\\\[$row\\\].u_east_stage.*"] \
        [list [expr {$spine_right - $strip}] [$box yMin] $spine_right [$box yMax]]
}

# Extend each region over the logic between its registers
# A cell joins the unit that holds at least two thirds of the grouped cells on its signal nets, which
# leaves shared and long-haul logic free.
set grouped 0
foreach pass {1 2 3 4 5 6} {
    set added 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set votes {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set terms [$net getITerms]
            if {[llength $terms] > 24} continue
            foreach other $terms {
                set group [[$other getInst] getGroup]
                if {$group ne "NULL"} { dict incr votes [$group getName] }
            }
        }
        if {![dict size $votes]} continue
        set total [tcl::mathop::+ {*}[dict values $votes]]
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        if {3 * [dict get $votes $best] >= 2 * $total} {
            [$block findGroup $best] addInst $inst
            incr added
        }
    }
    incr grouped $added
    puts "fences: pass $pass groups $added more cells"
    if {!$added} break
}
puts "fences: $grouped cells joined their unit's region"

# Draw the logic in front of the band's registers into the band
# A cell that feeds only registers of one north region, such as the decoder's mux of the rows' ring responses,
# joins that region. Left free, it stood in the spine at the middle of its inputs, 100 um below its register.
set north_groups {ingest_west ingest_east north_centre}
set drawn 0
foreach pass {1 2 3} {
    set added 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set homes {}
        set open 0
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            foreach other [[$term getNet] getITerms] {
                if {$other eq $term} continue
                set group [[$other getInst] getGroup]
                if {$group eq "NULL"} { set open 1 } else { lappend homes [$group getName] }
            }
        }
        set homes [lsort -unique $homes]
        if {$open || [llength $homes] != 1 || [lsearch -exact $north_groups [lindex $homes 0]] < 0} continue
        [$block findGroup [lindex $homes 0]] addInst $inst
        incr added
    }
    incr drawn $added
    if {!$added} break
}
puts "fences: $drawn cells in front of the band's registers joined the band"

# Keep global placement out of the south band and the row channels
# Global placement keeps the cells of no region out of every region, and spread such logic into these, up to 800 um
# from its registers. Soft blockages bar only global placement, so the clock trunk and repair buffers can still be
# legalized there.
set south_top [[[$block findInst u_port3] getBBox] yMin]
set blocked [list [list [$core xMin] [$core yMin] [$core xMax] $south_top]]
foreach row {0 1 2} {
    set upper [[$block findInst u_port$row] getBBox]
    set lower [[$block findInst u_port[expr {$row + 1}]] getBBox]
    lappend blocked [list [$core xMin] [$lower yMax] $spine_left [$upper yMin]]
    lappend blocked [list $spine_right [$lower yMax] [$core xMax] [$upper yMin]]
}

# Keep global placement out of the outer margins
# Their rows are for the MAC ports' buffers, which are placed by hand.
set north_box [[$block findInst u_port0] getBBox]
set south_box [[$block findInst u_port3] getBBox]
lappend blocked [list [$core xMin] [$south_box yMin] [$north_box xMin] [$north_box yMax]]
set north_box [[$block findInst u_port4] getBBox]
lappend blocked [list [$north_box xMax] [$south_box yMin] [$core xMax] [$north_box yMax]]

# Keep the band's logic out of the head of the spine
# The band's units spilled into the middle of the spine beside the first row, where the band's buses turn down.
lappend blocked [list [expr {$spine_left + $strip}] [expr {$north_bottom - 60 * $dbu}] \
    [expr {$spine_right - $strip}] $north_bottom]
foreach box $blocked {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
}
puts "fences: [llength $blocked] soft blockages over the south band, the channels and the head of the spine"

