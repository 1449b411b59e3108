# Port partition, functional mode

# Clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the test controls off, because the chains shift only in shift mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] frp_port.sdc]

# Reset, spine, time base and request ready from the top's row stage
set spine_inputs [get_ports {rst_n spine_* time_* request_ready}]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Prefetch requests to the top's row stage
set request_outputs [get_ports {request_valid request_venue* request_lines*}]
set_output_delay {*}$outside -max 650 $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# Config ring from the partition above and to the one below
set ring_inputs [get_ports ring_in_*]
set_input_delay {*}$outside -max 300 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$outside -max 650 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# MAC client port at the die edge
set mac_outputs [get_ports {mac_tdata* mac_tkeep* mac_tlast mac_tvalid}]
set_output_delay {*}$outside -max 350 $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs
set_input_delay {*}$outside -max 395 [get_ports mac_tready]
set_input_delay {*}$outside -min 0 [get_ports mac_tready]

# Scan ports
# The chains are read only in shift, but their pins are timed here as the
# other pins of the spine side, so that no end is left untimed.
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
