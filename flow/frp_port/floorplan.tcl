# Port partition floorplan

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)
source $flow/settings.tcl
source $flow/libraries.tcl
set_thread_count $::env(THREADS)

# Source the layout tool's own checks, where the make include names them
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

# Read the netlist and the functional constraints
read_verilog $build/synth/synth.v
link_design $::env(LEVEL_TOP)
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Outline, core flush with the die
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Find the SRAM banks
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != $sram_count} {
  error "floorplan: found [llength $banks] $sram_master banks, expected $sram_count"
}

# Move a macro up and east by the least step that puts the centre of its
# clk pin on an M4 track in y and an M5 track in x. The turned pins are
# small squares on the macro's edge that the router reaches only from track
# crossings, and place_macro does not snap turned macros.
proc align_to_tracks {inst} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set pin [[$inst findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] y_origin y_count y_step
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] x_origin x_count x_step
  set dy [expr {($y_step - ($y - $y_origin) % $y_step) % $y_step}]
  set dx [expr {($x_step - ($x - $x_origin) % $x_step) % $x_step}]
  lassign [$inst getLocation] left bottom
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
}

# Stack the banks in facing pairs on the west edge. The lower bank of a
# pair is turned R270 and the upper MXR90, so both have their pins on the
# shared channel and their address and control pins at the east end.
set macro_height [expr {[[[lindex $banks 0 1] getMaster] getWidth] / 1000.0}]
set index 0
foreach entry $banks {
  lassign $entry name inst
  set pair [expr {$index / 2}]
  set y [expr {$pair * $pair_pitch}]
  if {$index % 2 == 0} {
    set orient R270
  } else {
    set orient MXR90
    set y [expr {$y + $macro_height + $channel_height}]
  }
  place_macro -macro_name $name -location [list 0 $y] -orientation $orient -exact
  align_to_tracks $inst
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] left bottom
  puts "floorplan: $name at [expr {$left / 1000.0}] [expr {$bottom / 1000.0}] $orient"
  incr index
}

# Thin out the cells at the east end of each bank channel. Every wire of a
# pair of banks leaves through that mouth, and the address and control pins
# sit there, so at full density the router is left with spacing faults
# there that it cannot clear.
set units [$block getDefUnits]
set bank_boxes [lsort -integer -index 1 [lmap entry $banks {
  set box [[lindex $entry 1] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
foreach {lower upper} $bank_boxes {
  set mouth [lindex $lower 2]
  set x0 [expr {$mouth - int($mouth_depth * $units)}]
  set x1 [expr {$mouth + int($mouth_reach * $units)}]
  set blockage [odb::dbBlockage_create $block $x0 [lindex $lower 3] $x1 [lindex $upper 1]]
  $blockage setSoft
  $blockage setMaxDensity $mouth_density
  puts "floorplan: channel mouth [expr {$x0 / double($units)}] to [expr {$x1 / double($units)}] um at $mouth_density% density"
}

# Cut rows around the banks and place taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_$::env(PRIMARY_VT) \
  -endcap_master TAPCELL_ASAP7_75t_$::env(PRIMARY_VT) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supply grid
source $flow/grid.tcl

# Pins
source $flow/pins.tcl

# Swap the flops for scan flops
source $flow/scan_swap.tcl

# Write the floorplan
write_db $build/floorplan.odb
write_def $build/floorplan.def
report_design_area
