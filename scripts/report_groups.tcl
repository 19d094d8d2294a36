source $::env(SCRIPTS_DIR)/load.tcl
# The final database is timed from its extraction, an earlier stage from
# placement estimates.
set stage $::env(IFS_GROUPS_STAGE)
load_design $stage.odb $stage.sdc
if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set out [open $::env(IFS_GROUPS_REPORT) w]

# WORST SLACK BY GROUP
# Setup at WC and hold at BC of the worst endpoint in each group. Macro
# paths rest on typical-only views and are estimates.
proc worst_of {pins min_max} {
    set worst ""
    set worst_pin ""
    foreach pin $pins {
        set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack eq "" || abs($slack) > 1e29} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    return [list $worst $worst_pin]
}

# Data pins of registers by the prefix of their flat name.
proc data_pins {prefix} {
    set found {}
    foreach pin [all_registers -data_pins] {
        if {[string first $prefix [get_full_name $pin]] == 0} { lappend found $pin }
    }
    return $found
}

# Input pins of the macros other than their clocks.
proc macro_inputs {} {
    set found {}
    foreach pin [get_pins -quiet -filter "direction == input" *.u_macro/*] {
        if {![string match *clk [get_full_name $pin]]} { lappend found $pin }
    }
    return $found
}

set groups [list \
    "filter pipe 0" [data_pins u_pipe0.] \
    "filter pipe 1" [data_pins u_pipe1.] \
    "lane 0" [data_pins {gen_lane[0].}] \
    "lane 1" [data_pins {gen_lane[1].}] \
    "result unit" [data_pins u_result.] \
    "winner register" [data_pins u_result.winner] \
    "macro inputs (estimate)" [macro_inputs] \
    "output ports" [all_outputs] \
]
puts $out [format "%-26s %9s  %-60s %9s  %s" group "setup ps" "worst setup endpoint" "hold ps" "worst hold endpoint"]
foreach {name pins} $groups {
    if {![llength $pins]} {
        utl::error FLW 1211 "no endpoint in group $name"
    }
    lassign [worst_of $pins max] setup setup_pin
    lassign [worst_of $pins min] hold hold_pin
    puts $out [format "%-26s %9.1f  %-60s %9.1f  %s" $name $setup $setup_pin $hold $hold_pin]
}

# Inputs end at registers, so their worst paths are read from the inputs.
# A path end is read out before the next search, which frees it.
set path [lindex [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 1 -endpoint_path_count 1] 0]
set setup_line [format "%9.1f  %-60s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
set path [lindex [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1 -endpoint_path_count 1] 0]
set hold_line [format "%9.1f  %s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
puts $out [format "%-26s %s %s" "input ports" $setup_line $hold_line]
close $out

# RESULT UNIT PATHS
# The worst setup path into the result unit and into its winner register,
# in full, after the table.
set result_pins [data_pins u_result.]
set winner_pins [data_pins u_result.winner]
report_checks -path_delay max -to $result_pins -format full -digits 1 >> $::env(IFS_GROUPS_REPORT)
report_checks -path_delay max -to $winner_pins -format full -digits 1 >> $::env(IFS_GROUPS_REPORT)
utl::info FLW 1212 "slack by group written to $::env(IFS_GROUPS_REPORT)"
