# Markers of a split round's route, mended in the layout tool

puts "eco: [finish_route] markers left after the split round's route"
