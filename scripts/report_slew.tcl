source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(IFS_SLEW_STAGE)
set out $::env(IFS_SLEW_REPORT)

# PARASITICS OF THE STAGE
# Placement and global routing give estimates, the final stage the
# extracted SPEF of each corner.
switch $stage {
    place {
        load_design 3_place.odb 3_place.sdc
        estimate_parasitics -placement
    }
    grt {
        load_design 5_1_grt.odb 5_1_grt.sdc
        estimate_parasitics -global_routing
    }
    final {
        load_design 6_final.odb 6_final.sdc
        foreach corner {WC BC} {
            set spef $::env(RESULTS_DIR)/6_final_$corner.spef
            if {![file exists $spef]} { set spef $::env(RESULTS_DIR)/6_final.spef }
            read_spef -corner $corner $spef
        }
    }
    default {
        utl::error FLW 1201 "unknown stage $stage"
    }
}
set stream [open $out w]

# WORST SLEW MARGINS
# The 20 pins closest to their slew limit at the slow corner, over all nets.
# Before the clock tree the clock nets are still unbuffered, so the list
# starts at global route.
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
    puts $stream "stage $stage, slow corner (WC), 20 worst slew margins"
    sta::redirect_string_begin
    report_check_types -max_slew -max_count 20 -verbose -scenes WC
    puts $stream [sta::redirect_string_end]
    puts $stream [format "worst setup slack at WC %.1f ps, worst hold slack at BC %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# SCAN ENABLE LEAVES
# Pins, half perimeter, wire length where routed, and the worst SE slew of
# each leaf net of the scan enable tree, worst first.
set block [ord::get_db_block]
set rows {}
foreach net [$block getNets] {
    if {![string match scan_en_tree_leaf_* [$net getName]]} continue
    set lx 1e9
    set ly 1e9
    set ux -1e9
    set uy -1e9
    set pins 0
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr pins
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set lx [expr {min($lx, $x)}]
        set ly [expr {min($ly, $y)}]
        set ux [expr {max($ux, $x)}]
        set uy [expr {max($uy, $y)}]
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [ord::dbu_to_microns [$wire getLength]]}]
    set span [ord::dbu_to_microns [expr {$ux - $lx + $uy - $ly}]]
    lappend rows [list [$net getName] $pins $span $length $worst]
}
if {![llength $rows]} {
    utl::error FLW 1202 "no scan enable leaf net found"
}
puts $stream [format "%-28s %5s %9s %9s %9s" "leaf net" pins "span um" "wire um" "slew ps"]
foreach row [lrange [lsort -real -decreasing -index 4 $rows] 0 29] {
    puts $stream [format "%-28s %5d %9.1f %9.1f %9.1f" {*}$row]
}
close $stream
utl::info FLW 1203 "slew report of stage $stage written to $out"
