# frp_top hop repeaters

# Split the long hops in the row channels
# A hop leaves the spine on M6 for a free M7 track over the partition, runs down across the row channel and comes
# back on M6 to the next stage. Held whole from the spine to the next row, hops of 350 to 700 um of route reached
# 320 to 890 ps of slew at SS against the library's 320 ps (run top_signoff). Each row hop whose route is longer than
# the limit below gets a repeater where its route crosses the channel, the only place with rows along its way, so
# its longest piece is about half as long. Both pieces stay held on M6 and M7. At 300 um, 22 hops left whole still
# missed the limit (run top_hops_ports).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_length [expr {250 * $dbu}]
set repeater_cell BUFx6f_ASAP7_75t_L

# Measure each row channel
set channels {}
foreach row {1 2 3} {
    set upper [[$block findInst u_port[expr {$row - 1}]] getBBox]
    set lower [[$block findInst u_port$row] getBBox]
    lappend channels [list [$lower yMax] [$upper yMin]]
}

# Find the held hops that cross a channel, and where their routes cross it
set splits {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || ![$net isDoNotTouch] || [$net getFirstOutput] eq "NULL"} continue
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set low $driver_y
    set high $driver_y
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        set low [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
    }
    set channel ""
    foreach range $channels {
        if {$low < [lindex $range 0] && $high > [lindex $range 1]} { set channel $range }
    }
    if {$channel eq ""} continue
    lassign $channel channel_low channel_high
    set length 0
    set crossing ""
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni {M2 M3 M4 M5 M6 M7}} continue
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy])}]
        if {$layer eq "M7" && [$box yMin] <= $channel_low && [$box yMax] >= $channel_high} {
            set crossing [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {$crossing eq "" && [$box yMin] < $channel_high && [$box yMax] > $channel_low} {
            set crossing [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    if {$length <= $split_length || $crossing eq ""} continue

    # Take the loads across the channel from the driver
    set far {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [$term getAvgXY] found x y
        if {($y < $channel_low) == ($driver_y < $channel_low)} continue
        set name "[[$term getInst] getName]/[string map {[ \\[ ] \\]} [[$term getMTerm] getName]]"
        lappend far $name
    }
    lappend splits [list [$net getName] $far $crossing [expr {($channel_low + $channel_high) / 2}]]
}

# Insert the repeaters and hold both pieces
set repeaters {}
foreach split $splits {
    lassign $split name far x y
    set loads [get_pins -quiet $far]
    if {[llength $loads] != [llength $far] || ![llength $far]} {
        puts "hop_repeaters: $name left whole, its loads across the channel were not found"
        continue
    }
    unset_dont_touch [get_nets $name]
    set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hop_repeater -net_name hop_split]
    set output [get_nets -of_objects [get_pins [get_full_name $repeater]/Y]]
    set_net_routing -layers M6-M7 [get_nets $name]
    set_net_routing -layers M6-M7 $output
    set_dont_touch [get_nets $name]
    set_dont_touch $output
    lappend repeaters $repeater
}
if {[llength $repeaters]} {
    set_dont_touch $repeaters
}
puts "hop_repeaters: [llength $repeaters] of [llength $splits] row hops over [expr {$split_length / $dbu}] um of route split in their channels"
