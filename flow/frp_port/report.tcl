# Stage report

# Print the figures that the run records keep, and write the paths and the
# clock reports of the stage beside its database
proc report_stage {stage} {
  set build $::env(LEVEL_BUILD)
  set block [ord::get_db_block]
  set units [expr {double([$block getDefUnits])}]

  # Count cells, area, SLVT and hold buffers
  set cells 0
  set area 0.0
  set slvt 0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  puts [format "report %s: %d standard cells, %.1f um2, SLVT %.1f%%, hold buffers %d (%.1f%% of cell area)" \
    $stage $cells $area [expr {100.0 * $slvt / $cells}] $hold_cells [expr {100.0 * $hold_area / $area}]]

  # Slack at each corner
  foreach corner {slow fast} {
    puts [format "report %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }

  # Clock insertion and skew at each corner
  foreach corner {slow fast} {
    report_clock_latency -corner $corner > $build/${stage}_latency_$corner.rpt
    report_clock_skew -corner $corner > $build/${stage}_skew_$corner.rpt
  }
  report_checks -path_delay max -corner slow -group_path_count 20 -format end > $build/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -format end > $build/${stage}_hold.rpt
  report_checks -path_delay max -corner slow -fields {slew cap fanout} > $build/${stage}_worst.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_electrical.rpt
}
