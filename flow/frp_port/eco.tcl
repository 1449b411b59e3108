# Port partition ECO on the routed layout

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)
source $flow/settings.tcl
source $flow/report.tcl
source $flow/open.tcl
set_thread_count $::env(THREADS)

# Source the layout tool's own checks, where the make include names them
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

open_stage detailed_route
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Give the far registers of a clock leaf net a buffer of their own where
# their clock edge reads slower than clock_repair_slew. A few leaf nets come
# out longer once routed than on the tree's placement estimate, and the
# routed repair leaves clock nets alone. Where every register of a leaf is
# slow, its driver takes the next stronger cell of its kind instead. Only
# the new and sized cells move into place, and their nets are routed anew.
proc stronger_clock_cell {master} {
  global clock_buffers clock_gate_cells
  if {![regexp {^(\w+)x(\d+)(f?)(_ASAP7_75t_\w+)$} [$master getName] -> kind size suffix tail]} {
    return NULL
  }
  set best NULL
  set best_size 0
  foreach name [concat $clock_buffers $clock_gate_cells] {
    if {![regexp {^(\w+)x(\d+)(f?)(_ASAP7_75t_\w+)$} $name -> other_kind other_size other_suffix other_tail]} continue
    if {$other_kind ne $kind || $other_tail ne $tail || $other_size <= $size} continue
    if {$best eq "NULL" || $other_size < $best_size} {
      set best [[ord::get_db] findMaster $name]
      set best_size $other_size
    }
  }
  return $best
}
extract_parasitics -for_timing -ext_model_file $rules
set block [ord::get_db_block]
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $clock_repair_slew} continue
  dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  puts "eco: [get_full_name $pin] clock slew [format %.1f $slew] ps"
}
if {[dict size $slow_pins]} {
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set touched {}
  dict for {net_name pins} $slow_pins {
    set net [get_nets $net_name]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $pins] == [llength $loads]} {
      set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
      set master [stronger_clock_cell [$driver getMaster]]
      if {$master ne "NULL"} {
        puts "eco: every register on $net_name is slow, [[$driver getMaster] getName] sized to [$master getName]"
        $driver swapMaster $master
        $driver setPlacementStatus PLACED
        foreach iterm [$driver getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
          }
        }
        continue
      }

      # Split off the half of the registers furthest from the strongest driver
      lassign [$driver getLocation] dx dy
      set ranked {}
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
        lappend ranked [list [expr {abs($px - $dx) + abs($py - $dy)}] $pin]
      }
      set pins {}
      foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]] {
        lappend pins [lindex $entry 1]
      }
      puts "eco: every register on $net_name is slow behind [[$driver getMaster] getName], the strongest of its kind"
    }
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
      set x [expr {$x + $px / 1000.0 / [llength $pins]}]
      set y [expr {$y + $py / 1000.0 / [llength $pins]}]
    }
    # Name the net only for several pins, since a lone pin names it already
    set net_option [expr {[llength $pins] > 1 ? [list -net $net] : {}}]
    set buffer [insert_buffer {*}$net_option -load_pins $pins -buffer_cell [lindex $clock_buffers 0] \
      -location [list $x $y] -buffer_name clock_split -net_name clock_split_net]
    set db_buffer [sta::sta_to_db_inst $buffer]
    $db_buffer setPlacementStatus PLACED
    foreach iterm [$db_buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
    puts "eco: [llength $pins] of [llength $loads] registers on $net_name split off at [format {%.1f %.1f} $x $y] um"
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/eco_clock_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
}

# Mend the router's last markers, then repair setup, hold and slew on
# extracted wires. The make include may name a script that does this in the
# layout tool's own commands, else one plain round runs here.
if {[info exists ::env(ECO_HOOK)]} {
  source $::env(ECO_HOOK)
} else {
  detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
  extract_parasitics -for_timing -ext_model_file $rules
  report_stage eco_start
  global_route -start_incremental
  repair_design -case_ports -slew_margin [expr {$slew_margin / 2}]
  repair_timing -setup -setup_margin 0
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin [expr {$hold_margin / 2}]
  set_dont_use $hold_cells
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
}

# Size up the drivers of nets over their slew limit, the test controls free
# The test controls are held by case analysis in this mode, so the repair
# can leave a weak driver on a long scan enable branch that the stage
# reports never show. Sign-off times them in both modes and read 573 ps at
# SS behind an INVx1 driving 138 um, against the library's 320 ps (run
# port_scan_slew). Each driver over the limit less the slew margin takes a
# cell of its kind at least three times as strong, the other cells stay
# locked, and only the nets of the sized cells are routed again.
proc stronger_cell {master} {
  if {![regexp {^(INV|BUF)x([0-9]+)(f?)(_ASAP7_75t_\w+)$} [$master getName] -> kind size suffix tail]} {
    return NULL
  }
  foreach larger {2 3 4 5 6 8 10 11 12 13 16 24} {
    if {$larger < 3 * $size} continue
    foreach variant [list "" f] {
      set candidate [[ord::get_db] findMaster "${kind}x${larger}${variant}${tail}"]
      if {$candidate ne "NULL"} {
        return $candidate
      }
    }
  }
  return NULL
}
set slew_limit 320
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file $rules
  with_output_to_variable violators { report_check_types -max_slew -violators }
  set drivers {}
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set drivers [lsort -unique $drivers]
  if {![llength $drivers]} break
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set sized {}
  foreach name $drivers {
    set inst [$block findInst $name]
    set master [stronger_cell [$inst getMaster]]
    if {$inst eq "NULL" || $master eq "NULL"} {
      puts "eco: round $round, $name over its slew limit has no stronger cell"
      continue
    }
    puts "eco: round $round, $name [[$inst getMaster] getName] sized to [$master getName]"
    $inst swapMaster $master
    $inst setPlacementStatus PLACED
    lappend sized $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $sized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/eco_slew_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
  if {![llength $sized]} break
}
set_max_transition $slew_limit [current_design]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Reroute nets whose M1 jumper crosses a short horizontal arm of a cell
# pin. The router may enter one pin from two M2 tracks, up to two track
# pitches (81 nm) apart, and join the two vias across the arm, and where
# the arm carries the gate contact the contact is then no longer flush with
# its M1 (V0.M1.AUX.3). A blockage over each jumper's ends keeps the new
# route off that column.
proc pin_rects {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M1"} continue
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      switch -- [$inst getOrient] {
        R0 {}
        MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180 {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        default { error "eco: [$inst getName] has orientation [$inst getOrient]" }
      }
      lappend rects [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $rects
}

proc pin_arm_jumpers {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set vias {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA && [[[$decoder getTechVia] getBottomLayer] getName] eq "M1"} {
        lappend vias [$decoder getPoint]
      }
    }
    foreach lower $vias {
      lassign $lower x y_low
      foreach upper $vias {
        lassign $upper x_up y_up
        if {$x_up != $x || $y_up <= $y_low || $y_up - $y_low > 81} continue
        foreach iterm [$net getITerms] {
          foreach rect [pin_rects $iterm] {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= $x - 9 && $x1 >= $x + 9 && $y1 - $y0 < $x1 - $x0 && $y_low < $y0 && $y_up > $y1} {
              lappend found [list $net $x $y_low $y_up $y0 $y1]
            }
          }
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set m1 [[$block getTech] findLayer M1]
set blockages {}
set jumpers [pin_arm_jumpers $block]
for {set round 1} {[llength $jumpers] && $round <= 4} {incr round} {
  set nets {}
  foreach jumper $jumpers {
    lassign $jumper net x y_low y_up y0 y1
    puts "eco: round $round, [$net getName] crosses a pin arm at [expr {$x / 1000.0}] [expr {$y0 / 1000.0}] um"
    lappend blockages [odb::dbObstruction_create $block $m1 [expr {$x - 9}] [expr {$y_low - 11}] [expr {$x + 9}] $y0]
    lappend blockages [odb::dbObstruction_create $block $m1 [expr {$x - 9}] $y1 [expr {$x + 9}] [expr {$y_up + 11}]]
    lappend nets $net
  }
  global_route -start_incremental
  foreach net [lsort -unique $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $build/eco_arm_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
  set jumpers [pin_arm_jumpers $block]
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
if {[llength $jumpers]} {
  error "eco: [llength $jumpers] M1 jumpers still cross a pin arm"
}

# Write the repaired layout, then time it afresh
write_db $build/eco.odb
extract_parasitics -for_timing -ext_model_file $rules
report_stage eco
detailed_route -check_only -output_drc $build/eco_check_drc.rpt
