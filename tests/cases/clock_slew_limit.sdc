# Clock slew limit far below the tree's

# Limit every clock pin to 5 ps, which no buffer of the kit drives, so the slew check must fail.
set_max_transition -clock_path 5 [get_clocks clk]
