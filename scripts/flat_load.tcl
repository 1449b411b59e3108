# Both levels, flat, with parasitics

proc need {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "Error: flat: $name is not set"
        exit 1
    }
    foreach path $::env($name) {
        if {[string match *_NETLIST $name] || [string match *_SPEF $name] || $name in {FLAT_LIBS FLAT_LEFS FLAT_SDC FLAT_REFERENCE_SDC}} {
            if {![file readable $path]} {
                puts "Error: flat: $name names $path, which cannot be read"
                exit 1
            }
        }
    }
    return $::env($name)
}

set corner [need FLAT_CORNER]
set mode [need FLAT_MODE]
set partitions {0 1 2 3 4 5 6 7}
puts "flat: mode $mode, corner $corner"

# Read the cells and both netlists
foreach lef [need FLAT_LEFS] {
    read_lef $lef
}
foreach lib [need FLAT_LIBS] {
    read_liberty $lib
}
read_verilog [need PORT_NETLIST]
read_verilog [need TOP_NETLIST]
link_design -hier frp_top
foreach index $partitions {
    if {[llength [get_cells -quiet u_port$index]] != 1} {
        puts "Error: flat: the top has no partition instance u_port$index"
        exit 1
    }
}

# Read the parasitics, the partitions' by instance path
read_spef [need TOP_SPEF]
foreach index $partitions {
    read_spef -path u_port$index [need PORT_SPEF]
}
with_output_to_variable annotation { report_parasitic_annotation }
puts "flat: [string trim $annotation]"

# Read the top's constraints on the built tree
# Take the outside reference register from the top's sign-off
# The block's port budgets count from the mean arrival at the top's own registers, as the top is signed off and
# handed off. The mean over both levels would fall among the partitions' registers.
set reference_sdc [need FLAT_REFERENCE_SDC]
set handle [open $reference_sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $handle]]]
close $handle
if {[llength $references] != 1} {
    puts "Error: flat: $reference_sdc names [llength $references] outside reference registers, expected one"
    exit 1
}
regexp {\{([^\}]+)\}} [lindex $references 0] -> ::outside_reference_pin
puts "flat: outside reference $::outside_reference_pin, from $reference_sdc"

set ::clock_tree_built 1
read_sdc [need FLAT_SDC]
set_propagated_clock [all_clocks]
