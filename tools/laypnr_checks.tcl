# Checks that end a layout step

# Hold a step to its own checks under --no-guess: the grid after the
# floorplan, and legal cells, clocks and timed ends after placement. Slack
# is not judged before the clock tree.
#
# From the clock tree on, both corners are read. The kit's fast RVT XOR and
# XNOR cells have a third, non-unate arc group from A to Y that the slow ones
# lack, so the tool passes that group by (STA-1122) and times the two unate
# arcs as at the slow corner. The end checks name no corner, and take the
# first one (STA-1556), which is the slow corner where setup is judged.
#
# The rails of the first and last rows lie on the die edge, so the supply
# vias on them and the M5 straps that cover those vias reach up to 23 nm
# past it. The router reports that (GRT-0041) and routes no signal there.
#
# The technology LEF gives M5 density bounds that no routing step keeps
# (DRT-9890). Density is the business of fill and the deck.
#
# After extraction the path reports of the second corner warn that the
# wires have no parasitics (STA-9772), although its slacks read them. The
# stage reports are for the run records, and sign-off extracts afresh.
# The kit's technology LEF has no antenna rules, so the routed repair's
# antenna check finds nothing to check (ANT-9700).
switch -- $::env(LEVEL_STEP) {
  floorplan {
    check_run power_grid
  }
  place {
    check_run {placement power_grid clocked timed}
  }
  clock {
    check_run -allow {STA-1122 STA-1556} {placement power_grid clocked timed}
  }
  global_route {
    check_run -allow {STA-1122 STA-1556 GRT-0041} {placement power_grid clocked timed}
  }
  detailed_route - eco - final {
    check_run -allow {STA-1122 STA-1556 GRT-0041 DRT-9890 STA-9772 ANT-9700} {placement power_grid clocked timed routed}
  }
  views {
    check_run -allow {STA-1556}
  }
}
