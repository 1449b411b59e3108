# Port partition settings

# Outline, with the spine on the east edge
set die_width 152.064
set die_height 197.1
set target_utilization 52

# SRAM column on the west edge: four facing pairs of turned macros
set sram_master fakeram_256x128
set sram_count 8
set channel_height 15.70
set pair_pitch 49.22
set macro_halo 1.08
set mac_channel 1

# Routing and supply
set min_routing_layer M1
set max_routing_layer M5
set supply_layer M5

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

# Draw 4 was the best of eight on the same netlist. Any change of the
# netlist or the floorplan draws anew, so compare draws before keeping one.
set place_seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 4}]
set tap_distance 25
