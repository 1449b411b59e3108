# frp_top placement

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

# Source the layout tool's own checks, where the make include names them
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# Read the floorplan
source $flow/libraries.tcl
read_db $build/floorplan.odb
if {[info exists ::env(TOOL_SETTINGS)]} { source $::env(TOOL_SETTINGS) }
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

set_routing_layers -signal M2-M7 -clock M4-M7

# Place the row stages, then the other cells
source $flow/stages.tcl
global_placement -density 0.6
foreach inst $stage_cells {
    $inst setPlacementStatus PLACED
}

# Stitch the top's two chains
source $flow/scan_stitch.tcl

# Buffer the ports beside their pins
# The MAC ports meet their partition's pins across the outer margin with no cell between, and sign-off wants a
# buffer at every port that switches. Each buffer goes to the core's edge right inside its pin, the margin's rows
# for the MAC ports.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer_cell BUFx4f_ASAP7_75t_L
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set moved_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[[$inst getMaster] getName] ne $port_buffer_cell} continue
    set box [$port getBBox]
    set edge [expr {2 * [[$inst getMaster] getHeight]}]
    set x [expr {max([$core xMin] + $edge, min([$core xMax] - $edge - [[$inst getMaster] getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin] + $edge, min([$core yMax] - $edge, [$box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved_buffers
}
puts "place: $moved_buffers port buffers placed inside their pins"

# Release the unit regions
# They only steer global placement, because repair buffers join no region and would be legalized outside.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Lift the spine buses to M6 and M7
# A net of one hop (from one row stage to the next, or from the north band to the first) with one or two loads
# runs on these layers, over the partitions' spine-side strips, which the partitions leave free above M5, and is
# kept from repair. The reset pipeline's nets, with ten loads, are left to repair.
# Priced at the average layer, each would take two or three buffers, which must stand in the spine, and each
# buffer draws the bus back into the spine. Longer nets are buffered anyway and keep every layer, because
# held to M6 and M7 between buffers in the spine they went round by two or three times their length.
set dbu [$block getDbUnitsPerMicron]
set spine_nets {}
set hop_nets {}

# Drive each hop from beside its source register
# A stage register reaches the register of the next stage, or the north band the first stage, through one inverter
# or buffer. Placement left that cell anywhere along the way, and then both nets were long: behind the band they
# ran down the head of the spine, were buffered there and held most of the detailed router's violations at the
# junction, and between rows the register's own output drove half the hop. The cell now stands beside its source
# register, and its net, which loads one row's stage alone, is the hop. Nets that load other rows too (the time
# base and the reset) stay with repair.
set north_bottom [[[$block findInst u_port0] getBBox] yMax]
set band_hops 0
set moved 0
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_row\[(\d)\]\.u_\w+_stage\.} $plain -> row] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set net [$data getNet]
    set loads [lmap term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        string map {\\ {}} [[$term getInst] getName]
    }]
    if {[llength [lsearch -all -inline -not -glob $loads "g_row\\\[$row\\\].*"]]} continue
    set driver_term [$net getFirstOutput]
    if {$driver_term eq "NULL"} continue
    set driver [$driver_term getInst]
    if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} continue
    set source [[$input getFirstOutput] getInst]
    if {![regexp {^(DFF|SDF)} [[$source getMaster] getName]]} continue
    lassign [$source getLocation] source_x source_y
    lassign [$inst getLocation] sink_x sink_y
    if {abs($source_y - $sink_y) < 100 * $dbu && $source_y < $north_bottom} continue
    $driver setLocation $source_x $source_y
    incr moved
    if {$source_y >= $north_bottom} {
        dict set hop_nets [$net getName] 1
        incr band_hops
    }
}
puts "place: $moved hop drivers moved beside their source registers, $band_hops of them behind the band"
foreach inst [$block getInsts] {
    if {![string match {g_row\\\[*\\\].u_*_stage.*} [$inst getName]]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set low 1e12
        set high -1e12
        foreach other [$net getITerms] {
            set box [$other getBBox]
            set low [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
        }
        set span [expr {($high - $low) / double($dbu)}]
        if {$span > 100} { dict set spine_nets [$net getName] 1 }
        if {$span > 100 && $span < 260 && [llength [$net getITerms]] <= 3} { dict set hop_nets [$net getName] 1 }
    }
}
set_net_routing -layers M6-M7 [get_nets [dict keys $hop_nets]]
set_dont_touch [get_nets [dict keys $hop_nets]]

# Give each hop a strong driver
# Behind a x1 cell, 200 to 300 um of M6 and M7 reached slews up to 1.4 ns against the library's 320 ps, and repair
# leaves a held net alone, so the driver of each hop takes the size below, in its own threshold. The wire's own
# resistance still leaves the far end of hops over about 300 um above the limit (run top_route_final).
set strong_sizes {INV x6 BUF x6f SDFH x4 DFFHQN x3}
set sized 0
foreach name [dict keys $hop_nets] {
    set driver_term [[$block findNet $name] getFirstOutput]
    if {$driver_term eq "NULL"} continue
    set driver [$driver_term getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(INV|BUF|SDFH|DFFHQN)x[0-9p]+f?(_.*)$} $master -> family suffix]} continue
    set strong [[ord::get_db] findMaster "$family[dict get $strong_sizes $family]$suffix"]
    if {$strong ne "NULL" && $strong ne [$driver getMaster]} {
        $driver swapMaster $strong
        incr sized
    }
}
puts "place: $sized hop drivers sized up"
puts "place: [dict size $spine_nets] spine nets longer than half a row, [dict size $hop_nets] of one hop on M6 and M7"
estimate_parasitics -placement

# Repair slews, loads and long wires, scan_en among them
repair_design -case_ports
detailed_placement

# Repair setup on the placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing and room
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $build/place_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $build/place_worst.rpt
report_failing_paths -format tsv -file $build/place_failing.tsv
source $flow/room.tcl

write_db $build/placed.odb
write_def $build/placed.def
puts "place: done"
