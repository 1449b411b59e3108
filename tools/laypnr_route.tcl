# Last markers of the detailed route, mended in the layout tool

set markers [finish_route]
puts "detailed_route: $markers markers left after finish_route"
