# Supply grid, M1 to M5

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps. The M5 straps run north-south across the banks'
# horizontal M4 supply stripes and join each stripe of their own net.
# The straps are the partition's supply pins, and the top feeds each of them
# about 2.4 mA through its M5-to-M8 stacks. At 0.408 um, a step of the M5
# width table, a strap has 1.1 ohm/um against 3.9 at 0.12 um, and the top's
# stacks on it take five columns of cuts. The rail stacks stay three cuts
# wide, so that the wider straps take no more M3 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $supply_strap_width -spacing 0.264 -pitch 5.376 \
  -offset 0.432 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $supply_layer] -max_columns 3

# Join the bank stripes under the straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo 0
add_pdn_connect -grid sram -layers [list M4 $supply_layer]

pdngen

# Clear the straps and their via stacks near the outer edge across the
# street. The MAC pins leave the edge there on M4, and a stack every row
# would block their tracks. Those rows are fed from the next strap pair.
set block [ord::get_db_block]
set units [$block getDefUnits]
set clear_x [expr {int(round($mac_strap_clearance * $units))}]
set clear_y0 [expr {int(round($macro_height * $units))}]
set clear_y1 [expr {int(round($north_y * $units))}]
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [lmap box [$swire getWires] {set box}] {
      if {[$box xMin] >= $clear_x || [$box yMax] <= $clear_y0 || [$box yMin] >= $clear_y1} continue
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M1"} {
          odb::dbSBox_destroy $box
          incr removed
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] in {M3 M4}} {
        odb::dbSBox_destroy $box
        incr removed
        continue
      }
      if {[$layer getName] ne $supply_layer} continue
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      if {$y0 < $clear_y0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $clear_y0 $shape
      }
      if {$y1 > $clear_y1} {
        odb::dbSBox_create $swire $layer $x0 $clear_y1 $x1 $y1 $shape
      }
      incr removed
    }
  }
}
puts "grid: cleared $removed strap pieces and vias within $mac_strap_clearance um of the outer edge across the street"

# Make the vias onto the bank stripes clean without the banks' own metal.
# The top's GDS leaves each bank an empty cell for the memory's layout, so
# there a via's M4 pad stands alone: at 0.408 x 0.096 um its height is an
# even multiple of M4's least width, which M4.W.3 bars for shapes under
# 0.48 um long. Each pad is therefore drawn 0.504 um long, wholly inside the
# stripe that it lands on. A via where a strap crosses the end of a stripe on
# the pin edge keeps only part of its cuts, and its pad ends 24 nm from the
# router's wire onto the pin on the same track (M4.S.2): those vias are
# removed, and each stripe keeps the vias of its other crossings.
set m4 [[ord::get_db_tech] findLayer M4]
set pad_length [expr {int(round(0.504 * $units))}]
set pad_least [expr {int(round(0.481 * $units))}]
set stripe_inset [expr {int(round(0.048 * $units))}]
set pin_edge_clearance [expr {int(round(0.112 * $units))}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set bbox [$inst getBBox]
  set pins_low ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set pins_low [expr {[$pin_box xMin] - [$bbox xMin] < [$bbox xMax] - [$pin_box xMax]}]
    break
  }
  if {$pins_low eq ""} {
    error "grid: bank [$inst getName] has no signal pin"
  }
  lappend banks [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] $pins_low]
}
set widened 0
set dropped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [lmap box [$swire getWires] {set box}] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} continue
      set pad ""
      foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] eq $m4} {
          set pad [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
        }
      }
      lassign [$box getViaXY] cx cy
      lassign $pad px0 py0 px1 py1
      set px0 [expr {$cx + $px0}]
      set px1 [expr {$cx + $px1}]
      set py0 [expr {$cy + $py0}]
      set py1 [expr {$cy + $py1}]
      foreach bank $banks {
        lassign $bank bx0 by0 bx1 by1 pins_low
        if {$cx < $bx0 || $cx > $bx1 || $cy < $by0 || $cy > $by1} continue
        if {$pins_low} {
          set low [expr {$bx0 + $pin_edge_clearance}]
          set high [expr {$bx1 - $stripe_inset}]
        } else {
          set low [expr {$bx0 + $stripe_inset}]
          set high [expr {$bx1 - $pin_edge_clearance}]
        }
        set x0 [expr {max($low, $cx - $pad_length / 2)}]
        set x1 [expr {min($high, $cx + $pad_length / 2)}]
        if {$px0 < $low || $px1 > $high || $x1 - $x0 < $pad_least} {
          odb::dbSBox_destroy $box
          incr dropped
        } else {
          odb::dbSBox_create $swire $m4 $x0 $py0 $x1 $py1 STRIPE
          incr widened
        }
        break
      }
    }
  }
}
puts "grid: drew $widened bank stripe via pads [expr {$pad_length / double($units)}] um long, removed $dropped vias at the stripes' pin ends"
if {$widened == 0} {
  error "grid: no via onto a bank stripe found"
}

# Draw the supply pins anew on the straps as they now stand
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}
