# Last markers of an ECO route, mended in the layout tool

puts "eco: [finish_route] markers left after the ECO route"
