# Routed repair in the layout tool

# Mend the router's last markers first, because extraction refuses a
# layout with opens or shorts
puts "eco: [finish_route] markers left after the route"
extract_parasitics -for_timing -ext_model_file $rules
report_stage eco_start

# Repair on extracted wires, route and extract again, and undo a round that
# loses. Hold pads with the delay cells, as before routing. The test
# controls are freed from their case analysis meanwhile, because a held
# net shows no slew, and sign-off judges the scan enable's tree all the same.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_use $hold_cells
repair_routed_timing -rounds 3 -more_rounds -setup_margin 5 -hold_margin [expr {$hold_margin / 2}] \
  -extract_args [list -ext_model_file $rules] \
  -design_args [list -case_ports -slew_margin [expr {$slew_margin / 2}]] \
  -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
set_dont_use $hold_cells
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "eco: [finish_route] markers left after the repair"
