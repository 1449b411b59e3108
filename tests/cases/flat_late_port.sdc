# Functional mode with one row of partitions clocked late

source [file join [file dirname [info script]] .. .. constraints frp_top_func.sdc]

# Slow the row 1 tap repeater by 400 ps, so the ring hops into and out of u_port1 and u_port5 must miss.
set_assigned_delay -cell -from [get_pins clk_tap_row1/A] -to [get_pins clk_tap_row1/Y] 400
