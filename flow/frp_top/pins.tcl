# frp_top pins

# Measure the columns and the spine from the placed partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc column {inst} {
    set box [[[ord::get_db_block] findInst $inst] getBBox]
    set scale [[ord::get_db_block] getDbUnitsPerMicron].0
    format "%.3f-%.3f" [expr {[$box xMin] / $scale}] [expr {[$box xMax] / $scale}]
}
set spine_middle [expr {([[[$block findInst u_port0] getBBox] xMax] + [[[$block findInst u_port4] getBBox] xMin]) / 2.0 / $dbu}]

# Ingest halves over their own columns
set_io_pin_constraint -region top:[column u_port0] \
    -pin_names [get_ports {ingest_west_tdata[*] ingest_west_tkeep[*] ingest_west_tlast ingest_west_tvalid ingest_west_tready}]
set_io_pin_constraint -region top:[column u_port4] \
    -pin_names [get_ports {ingest_east_tdata[*] ingest_east_tkeep[*] ingest_east_tlast ingest_east_tvalid ingest_east_tready}]

# Prefetch, start strobe and reset over the spine
set spine_span [format "%.3f-%.3f" [expr {$spine_middle - 30}] [expr {$spine_middle + 30}]]
set_io_pin_constraint -region top:$spine_span \
    -pin_names [get_ports {prefetch_tdata[*] prefetch_tvalid prefetch_tready replay_start rst_n}]

# MAC ports beside their partition's MAC pins
foreach index {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_port$index]
    set low 1e9
    set high -1e9
    foreach term [$inst getITerms] {
        if {![string match mac_* [[$term getMTerm] getName]]} continue
        set box [$term getBBox]
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
    }
    set edge [expr {$index < 4 ? "left" : "right"}]
    set region [format "%s:%.3f-%.3f" $edge [expr {$low / double($dbu) - 2.0}] [expr {$high / double($dbu) + 2.0}]]
    set_io_pin_constraint -region $region \
        -pin_names [get_ports [list mac${index}_tdata\[*\] mac${index}_tkeep\[*\] mac${index}_tlast mac${index}_tvalid mac${index}_tready]]
}

# Scan on the south edge below the spine
set scan_span [format "%.3f-%.3f" [expr {$spine_middle - 40}] [expr {$spine_middle + 40}]]
set_io_pin_constraint -region bottom:$scan_span \
    -pin_names [get_ports {scan_in[*] scan_out[*] scan_en test_mode}]

# Clock at the south-west corner
# The trunk starts here and runs east along the south band, so the pin is fixed by hand and not left to the pin placer.
place_pin -pin_name clk -layer M5 -location {2.988 0.1} -pin_size {0.024 0.2}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
