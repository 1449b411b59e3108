# frp_top midway repeaters on the routed hops

# Split the held nets that the routed wires leave over the slew limit
# The row stages sit over the whole height of their rows, ranked by the height of their partition pins, so a row hop
# spans one row pitch (214 um) and crosses the row channel at the height of its registers in the row. Behind the
# channel repeater, a hop whose registers lie near one end of their rows keeps about 180 um of its height in one
# piece, and with its detour out of the spine to an M7 track over the partition such pieces reached 330 to 500 ps of
# slew at SS against 320 ps (306 pins in run top_signoff_2), within 20 ps of that at FF: the wire limits them, so a
# stronger driver does not help. A held net whose extracted slew is over the limit gets a repeater halfway between its
# driver and its far loads, in the row stage strip on that side of the spine, and both pieces stay held on M6 and M7.
# A net counts when any of its pins is over the given limit or over its own, where that is lower: the partitions'
# spine inputs allow 267 ps, and the long wire behind them slows the near pin too. Put before routing on every hop of
# over 180 um of route (4,714 of them), such repeaters doubled the pieces' detours out of the spine and lengthened the
# routes, so they go only where the routed wires ask for them.

proc split_slow_hops {limit_ps {count_only 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set far_span [expr {60 * $dbu}]
    set spine_left [[[$block findInst u_port0] getBBox] xMax]
    set spine_right [[[$block findInst u_port4] getBBox] xMin]
    set spine_middle [expr {($spine_left + $spine_right) / 2}]
    set strip_middle [expr {round(2.25 * $dbu)}]
    # Held nets with a pin over its slew limit, or over the given limit where that is lower
    set_max_transition $limit_ps [current_design]
    with_output_to_variable violators { report_check_types -max_slew -violators }
    set_max_transition 320 [current_design]
    set slow_nets {}
    foreach line [split $violators "\n"] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} continue
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]} { dict set slow_nets [$net getName] 1 }
    }
    if {$count_only} {
        puts "hop_midway: [dict size $slow_nets] held nets left over $limit_ps ps of slew"
        return [dict keys $slow_nets]
    }

    # Route again a net whose wire is over three times its span and 50 um, rather than split it
    # Between two midway repeaters 51 um apart in the top row's stage strip, the router once took 379 um and the
    # repeater's input reached 565 ps (run top_signoff_3).
    set splits {}
    set detours {}
    foreach name [dict keys $slow_nets] {
        set net [$block findNet $name]
        if {[$net getFirstOutput] eq "NULL"} continue
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        set span 0
        foreach term [$net getITerms] {
            lassign [$term getAvgXY] found x y
            set span [expr {max($span, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && [$wire getLength] > 3 * $span + 50 * $dbu} {
            lappend detours $name
            continue
        }
        # Split the far loads north and south of the driver apart
        # With far loads on both sides, their mean lies at the driver's height, and the repeater went next to the
        # driver. Five rounds stacked repeaters there on the hop into u_port4/spine_data[508], whose pin and channel
        # repeater stand 91 um north and south of it, and its 362 um of wire reached 342 ps at SS in sign-off (run
        # top_hold_extraction). Each side now gets its own repeater halfway to its loads.
        set sides [dict create]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            lassign [$term getAvgXY] found x y
            if {abs($y - $driver_y) <= $far_span} continue
            set side [expr {$y > $driver_y ? "north" : "south"}]
            dict lappend sides $side [list "[[$term getInst] getName]/[string map {[ \\[ ] \\]} [[$term getMTerm] getName]]" $x $y]
        }
        dict for {side loads} $sides {
            set far {}
            set far_x 0
            set far_y 0
            foreach load $loads {
                lassign $load pin x y
                lappend far $pin
                set far_x [expr {$far_x + $x}]
                set far_y [expr {$far_y + $y}]
            }
            set far_x [expr {$far_x / [llength $far]}]
            set far_y [expr {$far_y / [llength $far]}]
            set x [expr {$far_x < $spine_middle ? $spine_left + $strip_middle : $spine_right - $strip_middle}]
            lappend splits [list $name $far $x [expr {($driver_y + $far_y) / 2}]]
        }
    }
    set split_nets {}
    set repeaters {}
    foreach split $splits {
        lassign $split name far x y
        set loads [get_pins -quiet $far]
        if {[llength $loads] != [llength $far]} {
            puts "hop_midway: $name left as it is, its far loads were not found"
            continue
        }
        set net [$block findNet $name]
        set held_cells {}
        foreach term [$net getITerms] {
            if {[[$term getInst] isDoNotTouch]} { lappend held_cells [[$term getInst] getName] }
        }
        if {[llength $held_cells]} { unset_dont_touch [get_cells $held_cells] }
        unset_dont_touch [get_nets $name]
        set repeater [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name hop_midway -net_name hop_half]
        set output [get_nets -of_objects [get_pins [get_full_name $repeater]/Y]]
        set_net_routing -layers M6-M7 [get_nets $name]
        set_net_routing -layers M6-M7 $output
        set_dont_touch [get_nets $name]
        set_dont_touch $output
        if {[llength $held_cells]} { set_dont_touch [get_cells $held_cells] }
        lappend split_nets $name
        lappend repeaters $repeater
    }
    if {[llength $repeaters]} {
        set_dont_touch $repeaters
    }
    puts "hop_midway: [llength $repeaters] of [llength $splits] held nets over $limit_ps ps of slew split halfway, [llength $detours] routed again"
    return [concat $split_nets $detours]
}

# Read parasitics from OpenROAD's extraction of the routed layout
# Sign-off extracts the routed DEF with OpenROAD's extractor and the platform's cut resistances, which for some long
# hops gives up to 95 ps more slew at SS than this tool's extraction of the same wires (run top_midway). The split
# rounds therefore read that extraction.
proc read_open_parasitics {build rules} {
    write_def $build/eco_round.def
    set script [open $build/eco_round_extract.tcl w]
    puts $script "read_lef $::env(TECH_LEF)"
    foreach lef [concat $::env(CELL_LEFS) $::env(PORT_LEF)] {
        puts $script "read_lef $lef"
    }
    puts $script "read_def $build/eco_round.def"
    # Take each cut's resistance from the platform's RC settings, in ohm, as sign-off does
    set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
    foreach line [split [read $settings] "\n"] {
        if {[regexp {^set_layer_rc -via (V\d) -resistance ([0-9.eE+-]+)} $line -> cut kohm]} {
            puts $script "\[\[ord::get_db_tech\] findLayer $cut\] setResistance [expr {$kohm * 1000.0}]"
        }
    }
    close $settings
    puts $script "extract_parasitics -ext_model_file $rules"
    puts $script "write_spef $build/eco_round.spef"
    close $script
    exec openroad -no_splash -exit $build/eco_round_extract.tcl > $build/eco_round_extract.log 2>@1
    read_spef $build/eco_round.spef
}

