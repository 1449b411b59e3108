# Last markers of the detailed route, mended in the layout tool

# Route again from these wires, letting wires stand between tracks, at most
# twice. Without it the router goes round the same few markers at the
# crowded corners by the banks' pin edges.
for {set call 1} {$call <= 2 && $markers} {incr call} {
  detailed_route -output_drc $report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1 -spread_off_track
  set markers [count_markers $report]
  puts "detailed_route: $markers markers left after spread call $call"
}

# Mend what is left
if {$markers} {
  set markers [finish_route]
  puts "detailed_route: $markers markers left after finish_route"
}
