source $::env(IFS_FLOW_DIR)/flow_checks.tcl
source $::env(IFS_FLOW_DIR)/density_zones.tcl

# CHECKS
# check_placement runs before the density zones return, since it too takes
# them for hard blockages.
if {[catch {check_placement -verbose} message]} {
    utl::error FLW 971 "check_placement fails after placement: $message"
}
ifs_restore_density_zones
global_connect
ifs_check_supplies place
ifs_check_macros place
ifs_check_setup place

# PLACED TIMING
# Slow corner, with scan flops, clock gates, derates and uncertainty in, and
# ideal clocks.
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_tns -max > $reports/place_tns.rpt
report_wns -max > $reports/place_wns.rpt
report_worst_slack -max >> $reports/place_wns.rpt
report_checks -scenes WC -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock > $reports/place_worst_paths.rpt
report_checks -scenes BC -path_delay min -group_path_count 5 > $reports/place_hold_paths.rpt

# WORST ENDPOINT BY UNIT
# Registers keep their unit's instance name as a prefix after flattening, one
# level deep, or two for a generate block (gen_lane[1].u_lane).
set units {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp {^(gen_[^.]+\.[^.]+|[^.]+)\.} $name -> unit]} { set unit "" }
    if {$unit ne "" && $unit ni $units} { lappend units $unit }
}
set units [lsort $units]
file delete $reports/place_unit_paths.rpt
set table [open $reports/place_units.rpt w]
puts $table [format "%-26s %9s %9s %9s" unit endpoints failing "wns (ps)"]
foreach unit $units {
    set endpoints 0
    set failing 0
    set worst ""
    set worst_pin ""
    foreach pin [get_pins -quiet "${unit}*/D"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e29} continue
        incr endpoints
        if {$slack < 0} { incr failing }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
    }
    if {!$endpoints} continue
    puts $table [format "%-26s %9d %9d %9.1f" $unit $endpoints $failing $worst]
    if {$worst < 0} {
        set path_ends [find_timing_paths -to $worst_pin -path_delay max -sort_by_slack -group_path_count 1]
        sta::redirect_file_append_begin $reports/place_unit_paths.rpt
        sta::report_path_ends [lrange $path_ends 0 0]
        sta::redirect_file_end
    }
}
close $table
utl::info FLW 972 "placed timing at WC: [sta::format_time [sta::worst_slack_cmd max] 1] ps worst slack, see $reports/place_units.rpt"
