# Port partition floorplan check

set def $::env(PLACED_DEF)
source flow/frp_port/settings.tcl
set max_utilization 72
set failures 0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

proc pass {text} {
  puts "ok: $text"
}

# Read the placed design
foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
puts "check: $def"

# Outline: about 1.3 to 1, long side on the spine
set die [$block getDieArea]
set width [expr {[$die dx] / $units}]
set height [expr {[$die dy] / $units}]
if {abs($width - $die_width) > 0.01 || abs($height - $die_height) > 0.01} {
  fail "die is $width x $height um, the flow sets $die_width x $die_height"
} elseif {$height / $width < 1.2 || $height / $width > 1.4} {
  fail "die aspect [format %.2f [expr {$height / $width}]], not about 1.3 with the long side north-south"
} else {
  pass "die $width x $height um"
}

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization > $max_utilization} {
  fail "utilization [format %.1f $utilization]% over $max_utilization%"
} else {
  pass "utilization [format %.1f $utilization]% (start $target_utilization%, at most $max_utilization%)"
}

# Macro view: the kit's own abstract, unedited, in the flow and in sign-off
set kit_lef [file join $::env(PLATFORM_DIR) lef $sram_master.lef]
proc file_text {path} {
  set stream [open $path rb]
  set text [read $stream]
  close $stream
  return $text
}
set view_faults 0
foreach lef $::env(MACRO_LEFS) {
  if {[file tail $lef] ne "$sram_master.lef"} continue
  if {[file normalize $lef] ne [file normalize $kit_lef] || [file_text $lef] ne [file_text $kit_lef]} {
    fail "the flow reads $lef for $sram_master, not the kit's view $kit_lef"
    incr view_faults
  }
}
set stream [open signoff/frp_port.toml r]
set toml [read $stream]
close $stream
if {![regexp {lef = "\$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"} $toml]} {
  fail "signoff/frp_port.toml does not name the kit's view of $sram_master"
  incr view_faults
}
if {$view_faults == 0} {
  pass "$sram_master read from the kit's own view"
}

# Macros: count, upright (R0, MX, MY or R180), in columns from the outer
# edge, flush with the north and south edges, pins facing their channel
set upright {R0 MX MY R180}
set before $failures
if {[llength $macros] != $sram_count} {
  fail "[llength $macros] macros, expected $sram_count"
}
set columns {}
foreach inst $macros {
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni $upright} {
    fail "[$inst getName] is $orient, turned by 90 degrees"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "[$inst getName] is free to move ([$inst getPlacementStatus])"
  }
  if {[$box yMin] != [$die yMin] && abs([$box yMax] - [$die yMax]) > 0.05 * $units} {
    fail "[$inst getName] is flush with neither the north nor the south edge"
  }
  dict lappend columns [$box xMin] $inst
}
set x [$die xMin]
set index 0
set channel 0
foreach family $bank_columns {
  set stack [expr {[dict exists $columns $x] ? [dict get $columns $x] : {}}]
  if {[llength $stack] != 2} {
    fail "column $index at x [expr {$x / $units}] um holds [llength $stack] banks, not 2"
    break
  }
  set width [[lindex $stack 0] getBBox]
  set width [expr {[$width xMax] - [$width xMin]}]
  foreach inst $stack {
    set pin [[$inst findITerm clk] getBBox]
    set box [$inst getBBox]
    set edge [expr {$family eq "MY" ? [$box xMax] : [$box xMin]}]
    if {abs([$pin xMax] - $edge) > 100 && abs([$pin xMin] - $edge) > 100} {
      fail "[$inst getName] pins do not face the channel"
    }
    set members [expr {$family eq "MY" ? {MY R180} : {R0 MX}}]
    if {[$inst getOrient] ni $members} {
      fail "[$inst getName] is [$inst getOrient], not of the $family family"
    }
  }
  set x [expr {$x + $width}]
  if {$family eq "MY"} {
    set x [expr {$x + int(round([lindex $bank_channel_widths $channel] * $units))}]
    incr channel
  }
  incr index
}
if {$failures == $before} {
  pass "[llength $macros] banks upright in [llength $bank_columns] columns, flush with the north and south edges, pins facing [expr {[llength $bank_columns] / 2}] channels of [join $bank_channel_widths " and "] um"
}

# Keep-outs: no standard cell inside a macro's halo
set halo [expr {int(round($macro_halo * $units))}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $macro_halo um of a macro"
} else {
  fail "$intruders cells in macro halos"
}

# Pins: side and layer
proc pin_side {bterm} {
  global block
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set middle [expr {[$die yMax] / 2}]
set mac_bottom [expr {[[[lindex $macros 0] getMaster] getHeight]}]
set mac_top [expr {[$die yMax] - [[[lindex $macros 0] getMaster] getHeight]}]
set pin_faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $bterm]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set layer [$layer getName]
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -glob $name {
    ring_in_* { set want north; set want_layer $edge_layer }
    ring_out_* { set want south; set want_layer $edge_layer }
    mac_* { set want west; set want_layer $spine_layer }
    default { set want east; set want_layer $spine_layer }
  }
  set fault ""
  if {$side ne $want} {
    set fault "on the $side edge, not $want"
  } elseif {$layer ne $want_layer} {
    set fault "on $layer, not $want_layer"
  } elseif {$name eq "clk" && abs($y - $middle) > 2 * $units} {
    set fault "not at mid-height"
  } elseif {[string match scan_* $name] || $name eq "test_mode"} {
    if {$y > $middle} {
      set fault "not in the south half"
    }
  } elseif {[string match mac_* $name] && ($y < $mac_bottom || $y > $mac_top)} {
    set fault "not on the street"
  }
  if {$fault ne ""} {
    incr pin_faults
    if {$pin_faults <= 10} {
      fail "pin $name $fault"
    }
  }
}
if {$pin_faults == 0} {
  pass "[llength [$block getBTerms]] pins on their edges and layers"
} else {
  fail "$pin_faults pins misplaced"
}

# Spine side: spread over the edge, each bus in bit order from south to north
set spine_low ""
set spine_high ""
set order_faults 0
foreach bus {spine_data spine_addr spine_venue spine_valid time_now request_lines} {
  set last ""
  for {set bit 0} {[set bterm [$block findBTerm "$bus\[$bit\]"]] ne "NULL"} {incr bit} {
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$last ne "" && $y <= $last} {
      incr order_faults
    }
    set last $y
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![regexp {^(spine_|time_|request_)} [$bterm getName]]} continue
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
  if {$spine_low eq "" || $y < $spine_low} { set spine_low $y }
  if {$spine_high eq "" || $y > $spine_high} { set spine_high $y }
}
set spread [expr {($spine_high - $spine_low) / $height}]
if {$order_faults} {
  fail "$order_faults spine-side bus bits out of order"
} elseif {$spread < 0.9} {
  fail "spine-side pins span [format %.1f [expr {$spine_high - $spine_low}]] um, under 90% of the edge"
} else {
  pass "spine-side pins from [format %.1f $spine_low] to [format %.1f $spine_high] um, buses in bit order"
}

# Routing layers: supply and pins at most M5, supply pins on M5
set top_level [[[$block getTech] findLayer $max_routing_layer] getRoutingLevel]
set layer_faults 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_level} {
        incr layer_faults
      }
    }
  }
}
foreach net {VDD VSS} {
  set found 0
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_layer} {
          set found 1
        }
      }
    }
  }
  if {!$found} {
    fail "$net has no pin on $supply_layer"
  }
}
# Supply: each bank joined to both straps by vias onto its own stripes
set supply_layer_name $supply_layer
set before $failures
foreach macro $macros {
  set box [$macro getBBox]
  foreach net_name {VDD VSS} {
    set joined 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach via [$swire getWires] {
        if {![$via isVia]} continue
        lassign [$via getViaXY] x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set master [$via getBlockVia]
        if {$master eq "NULL"} {
          set master [$via getTechVia]
        }
        if {[[$master getTopLayer] getName] eq $supply_layer_name} {
          incr joined
        }
      }
    }
    if {$joined == 0} {
      fail "[$macro getName] has no via from its $net_name stripes to the straps"
    }
  }
}
if {$failures == $before} {
  pass "every bank joined to the VDD and VSS straps"
}

if {$layer_faults} {
  fail "$layer_faults supply shapes above $max_routing_layer"
} else {
  pass "supply shapes on $min_routing_layer to $max_routing_layer, pins on $supply_layer"
}

# Scan: trace each chain from scan_in through the SI pins to scan_out
set scan_masters [dict values $scan_master_map]
set flops 0
foreach inst $cells {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match SDF* $name]} {
    incr flops
    if {$name ni $scan_masters} {
      fail "flop [$inst getName] ($name) is no scan flop"
    }
  }
}

proc next_nets {net} {
  set found {}
  set seen {}
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend work [$out getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended ""
  while {1} {
    set next [next_nets $net]
    set flop_steps [lsearch -all -inline -index 0 $next flop]
    set port_steps [lsearch -all -inline -index 0 $next port]
    if {[llength $flop_steps] > 1} {
      fail "chain $chain forks after $length flops"
      break
    }
    if {[llength $flop_steps] == 0} {
      set ended [lsearch -inline -glob [lmap step $port_steps {lindex $step 1}] scan_out*]
      break
    }
    set inst [lindex $flop_steps 0 1]
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || $length > $flops} {
      fail "chain $chain breaks at [$inst getName]"
      break
    }
  }
  if {$ended ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at '$ended' after $length flops, not at scan_out\[$chain\]"
  } else {
    pass "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  incr chained $length
}
if {$chained != $flops} {
  fail "$chained of $flops flops are on a chain"
} else {
  pass "every one of $flops flops is on one of $scan_chains chains"
}

# Verdict
if {$failures} {
  puts "check: FAILED, $failures faults"
  exit 1
}
puts "check: passed"
exit 0
