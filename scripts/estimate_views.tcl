# Netlist and placement parasitics of one level

# Read the level
foreach name {TECH_LEF CELL_LEFS MACRO_LEFS LAYOUT_DEF LIBS VIEW_NETLIST VIEW_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: views: $name is not set"
        exit 1
    }
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
puts "views: [$block getName], [llength [$block getInsts]] instances from $::env(LAYOUT_DEF)"

# Write the netlist without physical cells
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)

# Estimate the wires from the placement
# Placement parasitics stand in for extraction until the level is routed, so every figure on them is an estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
puts "views: wrote $::env(VIEW_NETLIST) and $::env(VIEW_SPEF)"
