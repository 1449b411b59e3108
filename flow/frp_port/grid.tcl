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
