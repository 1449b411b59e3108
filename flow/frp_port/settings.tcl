# Port partition settings

# Outline, with the spine on the east edge
set die_width 159.84
set die_height 208.17
set target_utilization 52

# SRAM banks upright, in two facing pairs of columns from the outer edge:
# MY, channel, R0, MY, channel, R0. Each column holds two banks, flush with
# the north and south edges, with the street between them.
set sram_master fakeram_256x128
set sram_count 8
set bank_columns {MY R0 MY R0}
set bank_channel_widths {20.0 28.0}
set macro_halo 1.08

# The outer junction stands in the street, back from the bank columns so
# that the wires turning into the channel pass the banks' control pins.
# Every bus to the outer channel passes the inner junction, so there the
# lane selection stands in the channel's two mouths and only the read
# selection in a band across the street.
set junction_inset 2.0
set mouth_channels {1}
set mouth_depth 8.0
set read_band 8.0

# Every bus of the street fans out into the strip at the street's east
# mouth, so the cells there are thinned out
set strip_mouth_depth 10.0
set strip_mouth_reach 4.0
set strip_mouth_density 40

# Routing and supply
set min_routing_layer M1
set max_routing_layer M5
set supply_layer M5
set supply_strap_width 0.408

# The straps stand clear of the outer edge over the MAC pin span, where
# their via stacks would block the pins' M4 exits
set mac_strap_clearance 1.2

# Pins
set spine_layer M4
set edge_layer M5

# Scan
set scan_chains 2
set scan_master_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Placement
set place_density 0.62

# The placement draw stays at 1 and is never chosen by its result. Results
# repeat only at a fixed thread count, which the Makefile sets.
set place_seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]
set tap_distance 25

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_slew 60

# Sign-off judges clock slew at the typical corner, at most 60 ps, where the
# edge at the end of a long leaf wire reads about a tenth faster than at the
# slow corner
set clock_repair_slew 64
set clock_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}

# Timing repair
set setup_margin 10
set slew_margin 20
set hold_margin 12
set hold_buffer_percent 30
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The router cannot reach the M1 pins of the largest delay cell beside a
# neighbor without a corner spacing fault, so it stands a site apart
set padded_cells {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}

# Routing
set clock_min_routing_layer M4
set routing_adjustment 0.15
set street_routing_adjustment 0.0

# The street's corners at the pin edges of the channels, where the lane and
# control wires turn out of the street into the channel mouths
set corner_reach 12.0
set corner_depth 12.0
set corner_routing_adjustment 0.3

# The vertical layers above the cells are nearly free, and the narrow strip
# takes its north-south wires on them
set vertical_routing_adjustment 0.05
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
