# frp_top clock arrivals at one corner

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)

# Read the tree
source $flow/libraries.tcl
read_db $build/htree.odb
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $flow/clock_report.tcl
