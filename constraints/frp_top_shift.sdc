# frp_top scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls held in shift
# The tester holds scan enable and test mode high for the whole shift, so every chain is timed as a shift register.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Apply 10% to the SRAMs where a flat run loads them, because their view is typical only.
set typical_only [get_lib_cells -quiet */fakeram_256x128]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Tester at the mean register arrival
source /opt/signoff/sdc.tcl
# A timing run over both levels' netlists names the register that the top's own sign-off took, because the
# partitions' registers would move the mean away from that of the block's own registers.
if {[info exists ::outside_reference_pin]} {
    set outside [list -clock clk -reference_pin [get_pins $::outside_reference_pin]]
} else {
    set outside [at_mean_arrival clk]
}

# Scan chains
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports driven and sampled by the tester
set functional_inputs [get_ports {rst_n replay_start prefetch_tready mac*_tready
                                  ingest_west_tdata[*] ingest_west_tkeep[*] ingest_west_tlast ingest_west_tvalid
                                  ingest_east_tdata[*] ingest_east_tkeep[*] ingest_east_tlast ingest_east_tvalid}]
set_input_delay {*}$outside -max 3000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {ingest_west_tready ingest_east_tready prefetch_tdata[*] prefetch_tvalid
                                   mac*_tdata[*] mac*_tkeep[*] mac*_tlast mac*_tvalid}]
set_output_delay {*}$outside -max 3000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
