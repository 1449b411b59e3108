# Port partition fill and final views

set flow $::env(LEVEL_FLOW)
set build $::env(LEVEL_BUILD)
source $flow/settings.tcl
source $flow/report.tcl
source $flow/open.tcl
set_thread_count $::env(THREADS)

# Source the layout tool's own checks, where the make include names them
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

open_stage eco

# Fill every free site, so that each row is whole for the deck
filler_placement $fill_cells
global_connect
check_placement

# Drop the soft blockages over the street. They served placement alone.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Write the final layout
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER* DECAP*} $build/final.v

# Time it once more, as written
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage final
write_spef $build/final.spef
