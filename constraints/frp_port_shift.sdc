# Port partition, scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the chains in shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] frp_port.sdc]

# Every port in shift
# Shift runs at 100 MHz, so each port takes the 3 ns budget of the scan
# pins, whatever it carries in functional operation.
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en test_mode}]]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
