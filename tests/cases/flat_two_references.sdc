# Outside delays against two reference registers
set_input_delay 0.0 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_prefetch_arbiter.queue[2][53]$_DFFE_PP_/CLK}] [get_ports {ingest_east_tdata[0]}]
set_input_delay 0.0 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_ingest_east.buffer_data[0][240]$_DFFE_PP_/CLK}] [get_ports {ingest_east_tdata[1]}]
