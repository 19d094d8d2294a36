# ROUTER MARKERS
# The stage goes on to fill and GDS with markers left, so that the whole
# sign-off runs on it, and the count is logged for the run record.
set markers 0
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $report]} {
    set stream [open $report r]
    foreach line [split [read $stream] "\n"] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $stream
}
utl::info FLW 1041 "detailed routing left $markers markers (see $report)"
