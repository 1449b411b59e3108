# Split rounds' markers, mended in the layout tool

puts "eco: [finish_route] markers left after the split rounds"
