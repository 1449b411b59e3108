# Libraries at both corners

# Time setup at the slow corner and hold at both. The SRAM has a typical
# view only, which both corners read under the SDC's own derate.
define_corners slow fast
foreach lib [list {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [list {*}$::env(FAST_LIBS) {*}$::env(FAST_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
