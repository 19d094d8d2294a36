# STAGE SUMMARY
# Worst and total slack for setup and hold at each corner, in ps.
proc ifs_report_stage {stage} {
    set summary [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]
    puts $summary [format "%-6s %-6s %10s %12s" corner check "wns (ps)" "tns (ps)"]
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        foreach side {max min} check {setup hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts $summary [format "%-6s %-6s %10.1f %12.1f" $corner $check $worst $total]
            utl::info FLW 1011 "$stage $corner $check: worst [format %.1f $worst] ps, total [format %.1f $total] ps"
        }
    }
    close $summary
}
