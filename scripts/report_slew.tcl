source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(IFS_SLEW_STAGE)
set out $::env(IFS_SLEW_REPORT)

# PARASITICS OF THE STAGE
# Placement and global routing give estimates, the final stage the
# extracted SPEF.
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
        # One extraction serves both corners. read_spef -corner stops this
        # OpenROAD with a segmentation fault.
        load_design 6_final.odb 6_final.sdc
        read_spef $::env(RESULTS_DIR)/6_final.spef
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
# Pins, half perimeter of the pins and the worst SE slew of each leaf net of
# the scan enable tree, worst first.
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
    set span [ord::dbu_to_microns [expr {$ux - $lx + $uy - $ly}]]
    lappend rows [list [$net getName] $pins $span $worst]
}
if {![llength $rows]} {
    utl::error FLW 1202 "no scan enable leaf net found"
}
puts $stream [format "%-28s %5s %9s %9s" "leaf net" pins "span um" "slew ps"]
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 29] {
    puts $stream [format "%-28s %5d %9.1f %9.1f" {*}$row]
}
close $stream

# LEAF PARASITICS
# Wire capacitance and wire length by layer of every leaf net, from the
# global routes or the detailed routes, for the comparison of estimate and
# extraction (tab-separated, beside the report).
if {$stage ne "place"} {
    set route_option [expr {$stage eq "grt" ? "-global_route" : "-detailed_route"}]
    set table [open [file rootname $out].tsv w]
    puts $table "net\tpins\tslew_ps\twire_cap_ff\ttotal_cap_ff\tlayers_um"
    foreach row $rows {
        lassign $row name pins span slew
        sta::redirect_string_begin
        report_net -digits 3 $name
        set net_report [sta::redirect_string_end]
        # A range gives the smaller and the larger of rise and fall.
        if {![regexp {Wire capacitance: ([0-9.-]+)} $net_report -> wire_cap] ||
            ![regexp {Total capacitance: ([0-9.-]+)} $net_report -> total_cap]} {
            utl::error FLW 1204 "no capacitance in the report of $name"
        }
        set wire_cap [lindex [split $wire_cap -] end]
        set total_cap [lindex [split $total_cap -] end]
        sta::redirect_string_begin
        report_wire_length -net $name $route_option -verbose
        set length_report [sta::redirect_string_end]
        set layers {}
        foreach {match layer microns} [regexp -all -inline {Layer (M[0-9]+) *: *([0-9.]+)um} $length_report] {
            lappend layers "$layer=$microns"
        }
        if {![llength $layers]} {
            utl::error FLW 1205 "no wire length by layer for $name"
        }
        puts $table [join [list $name $pins [format %.1f $slew] $wire_cap $total_cap [join $layers " "]] "\t"]
    }
    close $table
}
utl::info FLW 1203 "slew report of stage $stage written to $out"
