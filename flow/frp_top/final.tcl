# frp_top fill and final views

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)
source $flow/open.tcl
source $flow/report.tcl
set_thread_count $::env(THREADS)
open_stage eco_slew

# Fill every free site, so that each row is whole for the deck
# The top holds cells of all three thresholds, and a gap beside each takes fill of its own implant.
filler_placement {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement

# Give the tree's nets names of their own
# The tree step names each repeater's output net after the repeater. Verilog has one name space for both, so a
# netlist written from the layout and read back with its parasitics lost those nets' wires, and sign-off timed the
# trunk and the H-tree at their pins' load alone.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from their drivers"

# Write the final layout
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER* DECAP*} $build/final.v

# Time it once more, as written
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage final
source $flow/clock_report.tcl
puts "final: done"
