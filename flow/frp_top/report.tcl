# frp_top stage reports

# Print setup at the slow corner and hold at both, and keep the worst paths
proc report_stage {stage} {
    global build
    foreach corner {slow fast} {
        set scene [sta::find_corner $corner]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        set setup_total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        set hold_total [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
        puts [format "%s: %s setup %.1f ps (total %.0f), hold %.1f ps (total %.0f)" \
            $stage $corner $setup $setup_total $hold $hold_total]
    }
    report_checks -path_delay max -corner slow -group_path_count 20 -format end > $build/${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -format end > $build/${stage}_hold.rpt
    report_checks -path_delay min -corner slow -group_path_count 20 -format end > $build/${stage}_hold_slow.rpt
    report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $build/${stage}_worst.rpt
}
