# frp_top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top
# M6 and M7 stay free for the clock tree and the spine buses, so the straps jump from M5 to M8.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Add a wide pair down the middle of the spine
# The row stages draw up to 40 uA/um2 across the spine, whose 9.7 um rows the pattern leaves 5.4 um between straps.
# At the top row's stage the rails and their vias alone dropped 4.6 mV there, and the two straps with their
# single-column stacks 15 mV. The pair is 0.408 um wide, for five columns of cuts in each stack, and is cut back to
# the spine's rows once the grid is built. It stands 1.5 um west of the middle, because the clock trunk runs up the
# middle on M7, and with the pair's stacks there the trunk and the tree reached the row taps 54 ps later.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_left [[[$block findInst u_port0] getBBox] xMax]
set spine_right [[[$block findInst u_port4] getBBox] xMin]
set spine_middle [expr {($spine_left + $spine_right) / 2 - round(1.5 * $dbu)}]
add_pdn_stripe -grid top -layer M5 -width 0.408 -spacing 0.072 -pitch 5.4 -number_of_straps 1 \
    -offset [expr {double($spine_middle - [[$block getCoreArea] xMin]) / $dbu - (0.408 + 0.072) / 2}]

# Feed the rows in the outer margins
# Those rows end 1.08 um short of the partitions, between the straps above, so each margin gets a pair of its own.
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set west_margin [expr {[[[$block findInst u_port0] getBBox] xMin] / double($dbu)}]
set east_margin [expr {[[[$block findInst u_port4] getBBox] xMax] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
foreach middle [list [expr {($core_left + $west_margin - 1.08) / 2.0}] [expr {($east_margin + 1.08 + $core_right) / 2.0}]] {
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 \
        -offset [expr {$middle - $core_left - 0.156}]
}

# Find the ring crossings, as unions of the crossing boxes in x
source [file dirname [info script]]/ring_windows.tcl
set windows [ring_windows 1.0 8.0]
set crossings {}
foreach window [lsort -integer -index 0 $windows] {
    lassign $window x0 y0 x1 y1
    if {[llength $crossings] && $x0 <= [lindex $crossings end 1]} {
        lset crossings end 1 [expr {max($x1, [lindex $crossings end 1])}]
    } else {
        lappend crossings [list $x0 $x1]
    }
}

# Add channel pairs beside the crossings and between them
# The hop repeaters fill the channel rows between the two columns' crossings at about 10 uA/um2. With one pair
# every 5.4 um, each single-column stack there carried 0.3 mA, and the rows beside a crossing ran 4.6 um past
# their last strap, so the channels dropped 14 mV (run top_ir_channels). A pair 0.2 um outside each side of every
# crossing and a second pair halfway along the pattern between the crossings feed them, cut back to the channels
# once the grid is built. No pair stands within 2 um of the spine's middle, where the clock trunk runs on M7.
set channel_pairs {}
set channel_west 0
set channel_east [[$block getDieArea] xMax]
foreach crossing $crossings {
    lassign $crossing x0 x1
    lappend channel_pairs [expr {$x0 / double($dbu) - 0.2 - 0.156}] [expr {$x1 / double($dbu) + 0.2 + 0.156}]
    if {$x1 < $spine_left} { set channel_west [expr {max($channel_west, $x1)}] }
    if {$x0 > $spine_right} { set channel_east [expr {min($channel_east, $x0)}] }
}
set channel_west [expr {$channel_west / double($dbu) + 0.2 + 0.156}]
set channel_east [expr {$channel_east / double($dbu) - 0.2 - 0.156}]
set spine_centre [expr {($spine_left + $spine_right) / 2.0 / $dbu}]
for {set middle [expr {$core_left + 0.3 + 2.7 + 0.156}]} {$middle < $channel_east - 1.0} {set middle [expr {$middle + 5.4}]} {
    if {$middle > $channel_west + 1.0 && abs($middle - $spine_centre) >= 2.0} { lappend channel_pairs $middle }
}
foreach middle $channel_pairs {
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 \
        -offset [expr {$middle - $core_left - 0.156}]
}

# Add a pair along the east edge of the top row's stage
# The top row's stage draws most in its east strip, 3.5 um of rails east of the spine's last strap, and dropped
# 7.05 mV there once the channels were fed (run top_ir_channels). The pair stands 1.2 um inside the spine's east
# edge and is cut back to the top row once the grid is built. Its stacks are thinned like the bus strips', since
# the hops leave the strip eastward on M6.
set top_row_pair [expr {$spine_right / double($dbu) - 1.2}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 \
    -offset [expr {$top_row_pair - $core_left - 0.156}]

# Run M8 at 5.4 um for each net
# The partition's supply pins include short M5 pieces, 8 to 10 um tall, in its bank channels. Straps 10.8 um apart
# could pass over such a piece without touching it, and at 5.4 um every piece meets a strap of its own net.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Stack M5 to M8 at the rule deck's cut pitch
# Generated V6 arrays stand 34 nm apart where the deck asks for 45 nm, and the wide power via rules cut V5 and V6
# bars at 34 nm, so both are avoided. Four rows of cuts keep each stack short on M6, which the spine buses need.
set stack_options {-cut_pitch 0.078 -max_rows 4 -dont_use_vias {.*widePWR.*}}
add_pdn_connect -grid top -layers {M5 M8} {*}$stack_options

# Space V8 for the GDS wire check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins on M5
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {frp_port} -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid partitions -layers {M5 M8} {*}$stack_options

pdngen

# Thin the stacks over the bus strips back to 10.8 um
# M8 at 5.4 um doubles the stacks, and each blocks M6 and M7 beside it. The spine buses and the hops run on M6 and M7
# over the spine-side half of each partition only, so a partition's supply piece there that is longer than 20 um
# keeps a stack every 10.8 um. Shorter pieces and the outer halves keep all of theirs, and so do the top's own
# straps, because the band and the spine's row stages need every stack. With a stack at every crossing there too,
# the ECO's last reroute left 3,402 markers among the hops in a row channel and the spine (run top_ir_pins). On the
# 0.408 um pins a pin that runs 3.9 um to its stack loses about 6 mV, where the 0.12 um pins lost 21 mV.
set long_pieces {VDD {} VSS {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set origin [$inst getBBox]
    set width [$master getWidth]
    foreach net {VDD VSS} {
        foreach mpin [[$master findMTerm $net] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M5"} continue
                if {[$shape yMax] - [$shape yMin] <= 20 * $dbu} continue
                # The spine side is the master's east edge in both orientations
                if {[$shape xMin] < $width / 2} continue
                if {[$inst getOrient] eq "MY"} {
                    set x0 [expr {[$origin xMin] + $width - [$shape xMax]}]
                    set x1 [expr {[$origin xMin] + $width - [$shape xMin]}]
                } else {
                    set x0 [expr {[$origin xMin] + [$shape xMin]}]
                    set x1 [expr {[$origin xMin] + [$shape xMax]}]
                }
                dict lappend long_pieces $net [list $x0 [expr {[$origin yMin] + [$shape yMin]}] \
                    $x1 [expr {[$origin yMin] + [$shape yMax]}]]
            }
        }
    }
}

# Thin the top row's pair the same way
set top_row [[$block findInst u_port0] getBBox]
foreach net {VDD VSS} {
    dict lappend long_pieces $net [list [expr {round(($top_row_pair - 0.2) * $dbu)}] [$top_row yMin] \
        [expr {round(($top_row_pair + 0.2) * $dbu)}] [$top_row yMax]]
}
set removed 0
foreach net {VDD VSS} {
    # Gather the vias and via fill above M5 by column, then group each column's into stacks: an M5-to-M8 stack
    # under a strap that a piece only partly covers has its upper vias a little off the lower ones
    set columns [dict create]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
                if {![regexp {^(VIA56|via6_7|via7_8)} $via]} continue
                lassign [$box getViaXY] x y
                set kind [expr {[string match VIA56* $via] ? "base" : "upper"}]
            } elseif {[$box getWireShapeType] eq "DRCFILL" && [lsearch {M6 M7} [[$box getTechLayer] getName]] >= 0} {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set kind upper
            } else {
                continue
            }
            dict lappend columns $x [list $y $kind $box]
        }
    }
    set pieces [dict create]
    dict for {x entries} $columns {
        set stack {}
        set last -1e12
        foreach entry [concat [lsort -integer -index 0 $entries] [list {1e15 end {}}]] {
            lassign $entry y kind box
            if {$y - $last > 0.8 * $dbu && [llength $stack]} {
                # Close the stack below and file it under its long piece, if it stands on one
                set base_y ""
                foreach item $stack {
                    if {[lindex $item 1] eq "base"} { set base_y [lindex $item 0] }
                }
                if {$base_y ne ""} {
                    foreach piece [dict get $long_pieces $net] {
                        lassign $piece x0 y0 x1 y1
                        if {$x >= $x0 && $x <= $x1 && $base_y >= $y0 && $base_y <= $y1} {
                            dict lappend pieces $piece [list $base_y [lmap item $stack { lindex $item 2 }]]
                            break
                        }
                    }
                }
                set stack {}
            }
            if {$kind eq "end"} break
            lappend stack $entry
            set last $y
        }
    }
    dict for {piece stacks} $pieces {
        set kept -1e12
        foreach entry [lsort -integer -index 0 $stacks] {
            lassign $entry y boxes
            if {$y - $kept >= 10.7 * $dbu} {
                set kept $y
                continue
            }
            foreach box $boxes {
                odb::dbSBox_destroy $box
            }
            incr removed
        }
    }
}
puts "pdn: $removed stacks taken off the bus strips"

# Cut an M5 strap out of spans of y, with its vias and via fill there
# A piece shorter than 5.4 um may meet no M8 strap of its net, and is dropped.
proc cut_strap {strap spans} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set wire [$strap getSWire]
    set x0 [$strap xMin]
    set x1 [$strap xMax]
    foreach other [[$wire getNet] getSWires] {
        foreach box [$other getWires] {
            if {$box eq $strap || !([$box isVia] || [$box getWireShapeType] eq "DRCFILL")} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x < $x0 || $x > $x1} continue
            foreach span $spans {
                if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
    set low [$strap yMin]
    set pieces {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span y0 y1
        if {$y0 > $low} { lappend pieces [list $low $y0] }
        set low [expr {max($low, $y1)}]
    }
    if {$low < [$strap yMax]} { lappend pieces [list $low [$strap yMax]] }
    set layer [$strap getTechLayer]
    odb::dbSBox_destroy $strap
    foreach piece $pieces {
        lassign $piece y0 y1
        if {$y1 - $y0 >= 5.4 * $dbu} { odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE }
    }
}

# Cut the top's M5 straps at the ring crossings
# The partitions' ring pins lie on M5 at their north and south edges, 46 of them within 14 um, and the ring wires
# jog between the pins of two rows across the 6 um channel. Straps of the top there shorted with them and left
# their jogs no room, so the straps and their vias stand back from each crossing by 1 um. Only the part of a strap
# inside a crossing goes: the band's straps are 48 um long, and taken whole they left the band's rails over the
# ingest units 21.6 um without a strap.
set cleared 0
foreach net {VDD VSS} {
    set cuts [dict create]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    dict lappend cuts $box [list [expr {max($y0, [$box yMin])}] [expr {min($y1, [$box yMax])}]]
                }
            }
        }
    }
    dict for {strap spans} $cuts {
        cut_strap $strap $spans
        incr cleared
    }
}
puts "pdn: $cleared M5 straps cut at [llength $windows] ring crossings"

# Cut the spine's middle pair back to its rows
set rows_bottom [[$block getDieArea] yMax]
set rows_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set rows_bottom [expr {min($rows_bottom, [[$inst getBBox] yMin])}]
    set rows_top [expr {max($rows_top, [[$inst getBBox] yMax])}]
}
set middle_pair {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            if {abs(([$box xMin] + [$box xMax]) / 2 - $spine_middle) < $dbu} { lappend middle_pair $box }
        }
    }
}
foreach strap $middle_pair {
    cut_strap $strap [list [list [[$block getDieArea] yMin] $rows_bottom] [list $rows_top [[$block getDieArea] yMax]]]
}

# Cut the channel pairs back to the row channels
set channels {}
foreach row {1 2 3} {
    lappend channels [list [[[$block findInst u_port$row] getBBox] yMax] [[[$block findInst u_port[expr {$row - 1}]] getBBox] yMin]]
}
set outside {}
set kept 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set ours 0
            foreach middle $channel_pairs {
                if {abs($x - $middle) < 0.2} { set ours 1 }
            }
            if {!$ours} continue
            set inside 0
            foreach channel $channels {
                if {[$box yMin] >= [lindex $channel 0] && [$box yMax] <= [lindex $channel 1]} { set inside 1 }
            }
            if {$inside} {
                incr kept
            } else {
                lappend outside $box
            }
        }
    }
}
foreach strap $outside {
    cut_strap $strap [list [list [$strap yMin] [$strap yMax]]]
}
puts "pdn: [llength $channel_pairs] channel pairs, $kept straps kept in the row channels"

# Cut the top row's pair back to the top row
set top_row_straps {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            if {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $top_row_pair) < 0.2} { lappend top_row_straps $box }
        }
    }
}
foreach strap $top_row_straps {
    cut_strap $strap [list [list [[$block getDieArea] yMin] [$top_row yMin]] [list [$top_row yMax] [[$block getDieArea] yMax]]]
}
