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

# Move a bank by the least step toward the street that puts the centre of
# its clk pin on an M4 track. The pins are M4 stubs on the bank's edge, so
# each must lie on a track to be entered along M4.
proc align_to_tracks {inst direction} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set pin [[$inst findITerm clk] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] y_origin y_count y_step
  set offset [expr {($y - $y_origin) % $y_step}]
  if {$direction > 0} {
    set dy [expr {($y_step - $offset) % $y_step}]
  } else {
    set dy [expr {-$offset}]
  }
  lassign [$inst getLocation] left bottom
  $inst setPlacementStatus PLACED
  $inst setLocation $left [expr {$bottom + $dy}]
}

# Stand the banks in columns from the outer edge. A column in the MY family
# has its pins on its east edge, and a channel follows it; one in the R0
# family faces back west across that channel, and the next column stands
# back to back with it. The south bank of a column keeps its address and
# control pins at its north end and the north bank is flipped, so both
# face the street.
set units [$block getDefUnits]
set macro_width [expr {[[[lindex $banks 0 1] getMaster] getWidth] / double($units)}]
set macro_height [expr {[[[lindex $banks 0 1] getMaster] getHeight] / double($units)}]
set north_y [expr {$die_height - $macro_height}]
set x 0.0
set index 0
set channel 0
foreach family $bank_columns {
  foreach half {south north} {
    lassign [lindex $banks $index] name inst
    if {$family eq "MY"} {
      set orient [expr {$half eq "south" ? "MY" : "R180"}]
    } else {
      set orient [expr {$half eq "south" ? "R0" : "MX"}]
    }
    set y [expr {$half eq "south" ? 0.0 : $north_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    align_to_tracks $inst [expr {$half eq "south" ? 1 : -1}]
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] left bottom
    puts "floorplan: $name at [expr {$left / double($units)}] [expr {$bottom / double($units)}] $orient"
    incr index
  }
  set x [expr {$x + $macro_width}]
  if {$family eq "MY"} {
    set x [expr {$x + [lindex $bank_channel_widths $channel]}]
    incr channel
  }
}
set strip_west $x
puts "floorplan: logic strip from $strip_west um to the spine side"

# Hold each channel's lane and read selection at its junction with the
# street. Only there do the lane bus and the read bus meet the channel, so
# the channel carries just its own banks' wires.
set halo [expr {int(round($macro_halo * $units))}]
set street_south [expr {int(round($macro_height * $units)) + $halo}]
set street_north [expr {[[[lindex $banks 1 1] getBBox] yMin] - $halo}]
set inset [expr {int(round($junction_inset * $units))}]
set mouth [expr {int(round($mouth_depth * $units))}]
set band_south [expr {($street_south + $street_north) / 2 - int(round($read_band * $units / 2))}]
set band_north [expr {$band_south + int(round($read_band * $units))}]
set channel 0
foreach family $bank_columns index {0 2 4 6} {
  if {$family ne "MY"} continue
  set west [expr {[[[lindex $banks $index 1] getBBox] xMax] + $halo}]
  set east [expr {[[[lindex $banks [expr {$index + 2}] 1] getBBox] xMin] - $halo}]
  set prefix "g_channel\[$channel\].u_select/"
  set first_bank [expr {$channel * 4}]
  set selects {}
  foreach bank [list $first_bank [expr {$first_bank + 1}] [expr {$first_bank + 2}] [expr {$first_bank + 3}]] {
    lappend selects "u_streamer.read_select0\[$bank\]" "u_streamer.read_select1\[$bank\]" \
      "u_bank_arbiter.header_data_select\[$bank\]"
  }

  # Find the lane selection from the write registers back and hold it in
  # the channel's mouths, where the channel is one of those so listed
  set channel_mouth 0
  if {$channel in $mouth_channels} {
    set channel_mouth $mouth
    set lane_cells {}
    set work {}
    foreach inst [$block getInsts] {
      set plain [string map {\\ {}} [$inst getName]]
      if {[regexp {^g_bank\[(\d+)\]\.u_bank\.write_data_q} $plain -> bank] && $bank / 4 == $channel} {
        lappend work [[$inst findITerm D] getNet]
      }
    }
    while {[llength $work]} {
      set net [lindex $work end]
      set work [lrange $work 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set plain [string map {\\ {}} [$inst getName]]
        if {[string first $prefix $plain] != 0 || [dict exists $lane_cells $plain]} continue
        dict set lane_cells $plain $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend work [$input getNet]
          }
        }
      }
    }
    set region [odb::dbRegion_create $block mouth$channel]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west [expr {$street_south - $halo - $mouth}] $east [expr {$street_south - $halo}]
    odb::dbBox_create $region $west [expr {$street_north + $halo}] $east [expr {$street_north + $halo + $mouth}]
    set group [odb::dbGroup_create $region mouth$channel]
    dict for {plain inst} $lane_cells {
      $group addInst $inst
    }
    puts "floorplan: mouths of channel $channel hold [dict size $lane_cells] lane selection cells"
    set box [list $west $band_south $east $band_north]

    # Keep the rest of this junction's street clear for the passing buses
    foreach clear [list [list $west $street_south $east $band_south] [list $west $band_north $east $street_north]] {
      set blockage [odb::dbBlockage_create $block {*}$clear]
      $blockage setSoft
    }
  } else {
    set box [list [expr {$west + $inset}] $street_south [expr {$east - $inset}] $street_north]
  }

  # Hold the rest of the selection and its select registers in the street
  set region [odb::dbRegion_create $block junction$channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region junction$channel]
  set count 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[$inst getGroup] ne "NULL"} continue
    if {[string first $prefix $plain] == 0 || [lindex [split $plain \$] 0] in $selects} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "floorplan: no cell of $prefix found for junction $channel"
  }
  puts "floorplan: junction of channel $channel from [expr {[lindex $box 0] / double($units)}] to [expr {[lindex $box 2] / double($units)}] um, [expr {[lindex $box 1] / double($units)}] to [expr {[lindex $box 3] / double($units)}] um, holds $count cells"

  # Keep the rest of the channel for its banks' registers. Other logic,
  # the payload FIFO above all, would fill it and crowd the bank wires.
  set name channel$channel
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west 0 $east [expr {$street_south - $halo - $channel_mouth}]
  odb::dbBox_create $region $west [expr {$street_north + $halo + $channel_mouth}] $east [expr {int(round($die_height * $units))}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.} $plain -> bank] && $bank / 4 == $channel} {
      $group addInst $inst
      incr count
    }
  }

  # Add the gates that drive the banks' pins, mostly the inverters behind
  # registers that have only an inverted output
  foreach entry [lrange $banks [expr {$channel * 4}] [expr {$channel * 4 + 3}]] {
    foreach iterm [[lindex $entry 1] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || [[$inst getMaster] isSequential] || [$inst getGroup] ne "NULL"} continue
        $group addInst $inst
        incr count
      }
    }
  }
  # Add the inverters behind the read registers, which would otherwise be
  # pushed out of the channel and bring each read wire back to it
  foreach inst [$group getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isSequential] || [$gate getGroup] ne "NULL"} continue
        if {![string match INV* [[$gate getMaster] getName]] && ![string match BUF* [[$gate getMaster] getName]]} continue
        $group addInst $gate
        incr count
      }
    }
  }
  puts "floorplan: $name holds its banks' $count registers, pin drivers and output inverters"
  incr channel
}

# Keep the street clear of cells where it passes the bank columns, so that
# its horizontal tracks carry the buses between the strip, the junctions
# and the MAC pins. The outer column's stretch holds the MAC registers.
# The blockages are soft, because the row taps stand under them.
set street_bottom [expr {int(round($macro_height * $units))}]
set street_top [expr {$street_north + $halo}]
foreach first {2 6} last {4 6} {
  set west [[[lindex $banks $first 1] getBBox] xMin]
  set east [[[lindex $banks $last 1] getBBox] xMax]
  set blockage [odb::dbBlockage_create $block $west $street_bottom $east $street_top]
  $blockage setSoft
  puts "floorplan: street kept clear from [expr {$west / double($units)}] to [expr {$east / double($units)}] um"
}

# Thin out the cells at the street's east mouth, where every bus of the
# street fans out into the strip
set mouth_west [expr {int(round($strip_west * $units))}]
set blockage [odb::dbBlockage_create $block $mouth_west [expr {$street_bottom - int(round($strip_mouth_reach * $units))}] \
  [expr {$mouth_west + int(round($strip_mouth_depth * $units))}] [expr {$street_top + int(round($strip_mouth_reach * $units))}]]
$blockage setSoft
$blockage setMaxDensity $strip_mouth_density
puts "floorplan: strip mouth $strip_mouth_depth um deep at $strip_mouth_density% density"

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
