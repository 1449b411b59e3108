# frp_top libraries at both corners

# Time setup at the slow corner and hold at both, with the partition's view of each corner where it has one
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
if {[info exists ::env(PORT_LIB_SLOW)] && $::env(PORT_LIB_SLOW) ne ""} {
    read_liberty -corner slow $::env(PORT_LIB_SLOW)
    read_liberty -corner fast $::env(PORT_LIB_FAST)
}
