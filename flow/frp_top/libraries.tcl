# frp_top libraries

# Read one corner, the slow one unless CORNER names the fast one
set corner_libs $::env(SLOW_LIBS)
if {[info exists ::env(CORNER)] && $::env(CORNER) eq "fast"} {
    set corner_libs $::env(FAST_LIBS)
}
foreach lib $corner_libs {
    read_liberty $lib
}

# Read the partition view when there is one
if {[info exists ::env(PORT_LIB)] && $::env(PORT_LIB) ne ""} {
    read_liberty $::env(PORT_LIB)
}
