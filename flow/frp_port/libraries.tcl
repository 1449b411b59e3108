# Libraries of the kit

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [list {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS)] {
  read_liberty $lib
}
