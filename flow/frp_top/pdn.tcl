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

# Feed the rows in the outer margins
# Those rows end 1.08 um short of the partitions, between the straps above, so each margin gets a pair of its own.
set pdn_block [ord::get_db_block]
set pdn_dbu [$pdn_block getDbUnitsPerMicron]
set core_left [expr {[[$pdn_block getCoreArea] xMin] / double($pdn_dbu)}]
set west_margin [expr {[[[$pdn_block findInst u_port0] getBBox] xMin] / double($pdn_dbu)}]
set east_margin [expr {[[[$pdn_block findInst u_port4] getBBox] xMax] / double($pdn_dbu)}]
set core_right [expr {[[$pdn_block getCoreArea] xMax] / double($pdn_dbu)}]
foreach middle [list [expr {($core_left + $west_margin - 1.08) / 2.0}] [expr {($east_margin + 1.08 + $core_right) / 2.0}]] {
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 \
        -offset [expr {$middle - $core_left - 0.156}]
}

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

# Thin the stacks on long M5 straps back to 10.8 um
# M8 at 5.4 um doubles the stacks, and each blocks M6 and M7 beside it, where the spine buses cross the
# partitions' edges. A strap longer than 20 um, of the top or of a partition, keeps a stack every 10.8 um; shorter
# pieces keep all of theirs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long_pieces {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > 20 * $dbu} {
                dict lappend long_pieces $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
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
puts "pdn: $removed stacks taken off long straps"

# Clear the top's M5 straps from the ring crossings
# The partitions' ring pins lie on M5 at their north and south edges, 46 of them within 14 um, and the ring wires
# jog between the pins of two rows across the 6 um channel. Straps of the top there shorted with them and left
# their jogs no room, so the straps and their vias stand back from each crossing by 1 um.
source [file dirname [info script]]/ring_windows.tcl
set windows [ring_windows 1.0 8.0]
set cleared 0
foreach net {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set hit 0
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && [$box yMin] < $y1 && [$box yMax] > $y0} { set hit 1 }
            }
            if {$hit} { lappend straps $box }
        }
    }
    foreach strap $straps {
        set x0 [$strap xMin]
        set x1 [$strap xMax]
        set y0 [$strap yMin]
        set y1 [$strap yMax]
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {$box eq $strap} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && ([$box isVia] || [$box getWireShapeType] eq "DRCFILL")} {
                    odb::dbSBox_destroy $box
                }
            }
        }
        odb::dbSBox_destroy $strap
        incr cleared
    }
}
puts "pdn: $cleared M5 straps cleared from [llength $windows] ring crossings"
