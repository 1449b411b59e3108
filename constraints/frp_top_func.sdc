# frp_top functional mode

# Clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls held inactive
# Scan and test mode are tester pins that stay low in operation, so their fan-out is timed as constants.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Outside clocks at the mean register arrival
source /opt/signoff/sdc.tcl
# A timing run over both levels' netlists names the register that the top's own sign-off took, because the
# partitions' registers would move the mean away from that of the block's own registers.
if {[info exists ::outside_reference_pin]} {
    set outside [list -clock clk -reference_pin [get_pins $::outside_reference_pin]]
} else {
    set outside [at_mean_arrival clk]
}

# DMA ingest, west and east halves
set ingest_inputs [get_ports {ingest_west_tdata[*] ingest_west_tkeep[*] ingest_west_tlast ingest_west_tvalid
                              ingest_east_tdata[*] ingest_east_tkeep[*] ingest_east_tlast ingest_east_tvalid}]
set_input_delay {*}$outside -max 375 $ingest_inputs
set_input_delay {*}$outside -min 0 $ingest_inputs
set ingest_ready [get_ports {ingest_west_tready ingest_east_tready}]
set_output_delay {*}$outside -max 420 $ingest_ready
set_output_delay {*}$outside -min 0 $ingest_ready

# DMA prefetch requests
set prefetch_outputs [get_ports {prefetch_tdata[*] prefetch_tvalid}]
set_output_delay {*}$outside -max 420 $prefetch_outputs
set_output_delay {*}$outside -min 0 $prefetch_outputs
set_input_delay {*}$outside -max 375 [get_ports prefetch_tready]
set_input_delay {*}$outside -min 0 [get_ports prefetch_tready]

# Timing unit strobe and reset
set timing_unit [get_ports {replay_start rst_n}]
set_input_delay {*}$outside -max 515 $timing_unit
set_input_delay {*}$outside -min 0 $timing_unit

# MAC client ports
set mac_outputs [get_ports {mac*_tdata[*] mac*_tkeep[*] mac*_tlast mac*_tvalid}]
set_output_delay {*}$outside -max 330 $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs
set mac_ready [get_ports mac*_tready]
set_input_delay {*}$outside -max 375 $mac_ready
set_input_delay {*}$outside -min 0 $mac_ready

# Scan ports at the default budget
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max 515 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan chains carry no data in this mode
# Scan enable is held low, so no register takes its scan input and nothing samples a scan output. A partition's
# timing view cannot see its scan enable and times its chain pins as data, 800 um from the scan pins for the
# first row. They are given two cycles here, so that every end stays timed, and the shift mode times them in full.
# The equivalence proof of each level, run with scan_en held at 0, shows that no register or output depends on a
# scan input in this mode.
set_multicycle_path -setup 2 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 1 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 2 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 1 -to [get_ports {scan_out[*]}]
