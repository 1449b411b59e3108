# frp_top libraries

# Read one corner, the slow one unless CORNER names the fast one
set corner_libs $::env(SLOW_LIBS)
set port_lib [expr {[info exists ::env(PORT_LIB_SLOW)] ? $::env(PORT_LIB_SLOW) : ""}]
if {[info exists ::env(CORNER)] && $::env(CORNER) eq "fast"} {
    set corner_libs $::env(FAST_LIBS)
    set port_lib [expr {[info exists ::env(PORT_LIB_FAST)] ? $::env(PORT_LIB_FAST) : ""}]
}
foreach lib $corner_libs {
    read_liberty $lib
}

# Read the partition view of the corner when there is one
if {$port_lib ne ""} {
    read_liberty $port_lib
}
