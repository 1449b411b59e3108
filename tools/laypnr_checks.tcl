# Checks that end a layout step

# Hold a step to its own checks under --no-guess: the grid after the
# floorplan, and legal cells, clocks and timed ends after placement. Slack
# is not judged before the clock tree.
switch -- $::env(LEVEL_STEP) {
  floorplan {
    check_run power_grid
  }
  place {
    check_run {placement power_grid clocked timed}
  }
}
