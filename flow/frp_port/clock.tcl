# Port partition clock tree and timing repair

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)
source $flow/settings.tcl
source $flow/report.tcl
set_thread_count $::env(THREADS)

# Source the layout tool's own checks, where the make include names them
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

# Read the placed design at both corners
source $flow/corners.tcl
read_db $build/placed.odb
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)
set_placement_padding -masters $padded_cells -left 1 -right 1

# Price the tree on the layer that it is routed on. The platform's clock
# wire value (51 ohm/um) is that of the lower layers, and M5 has 19.
set_wire_rc -clock -layer $clock_wire_layer

# Buffer each input that reaches a gate. Most inputs go straight to their
# register, and the held test controls do not switch.
set block [ord::get_db_block]
set port_buffer_cell BUFx2_ASAP7_75t_L
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in {clk scan_en test_mode}} continue
  set net [$bterm getNet]
  set gates 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isSequential]} {
      incr gates
    }
  }
  if {$gates == 0} continue
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
    -buffer_name input_buffer -net_name input_net]
  set_dont_touch $buffer
  incr buffered
}
puts "clock: $buffered inputs that reach gates buffered"
detailed_placement

# Let the tree size the clock gates. Synthesis infers only the small RVT
# gate, whose slow edge, and the buffer that the tree adds behind it, cost
# about 30 ps of insertion.
unset_dont_use $clock_gate_cells

# Build the tree from the clk pin. The tree is left free to skew where
# timing gains, because a bound on skew only pads the early branches and
# makes the whole tree later.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew 0 \
  -max_slew $clock_max_slew
set_dont_use $clock_gate_cells
estimate_parasitics -placement
report_stage tree

# Read the constraints again, so that the port budgets count from the
# registers' mean clock arrival on the tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew and load, then setup at the slow corner and hold at both.
# The scan enable is held by case analysis in this mode, so its tree is
# repaired only when asked for.
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin

# Pad hold with the delay cells, which the placement bars as small cells.
# Every input is timed from the registers' mean clock arrival with a 5%
# derate on either side, so each input register needs about 50 ps.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement
estimate_parasitics -placement
report_stage clock

# Write the clocked design
write_db $build/clocked.odb
write_def $build/clocked.def
