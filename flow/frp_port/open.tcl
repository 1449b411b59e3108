# Open a saved stage

# Read the stage's database at both corners, with the constraints as they
# stand once the tree is built
proc open_stage {stage} {
  global flow build clock_wire_layer min_routing_layer max_routing_layer clock_min_routing_layer
  source $flow/corners.tcl
  read_db $build/$stage.odb
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
  set_dont_use $::env(DONT_USE)
  set_placement_padding -masters $::padded_cells -left 1 -right 1
}
