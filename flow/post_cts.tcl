source $::env(IFS_FLOW_DIR)/report_stage.tcl

# REGISTER TREE
# Walk the tree of clk from its port through buffers and inverters. Clock
# gates end the walk, so every net found lies ahead of any gate. A leaf net
# drives registers and no further tree cell. The gates have a tree of their
# own, balanced with this one.
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set leaf_nets {}
set pending [list $root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        } elseif {![string match ICG* $master]} {
            incr sinks
        }
    }
    if {$sinks} { lappend leaf_nets $net }
}
if {![llength $leaf_nets]} {
    utl::error FLW 1021 "found no leaf net on the tree of clk"
}

# MACRO CLOCK PINS
# Each macro clock pin joins the leaf net whose driver is nearest to it. The
# macros are then clocked with the registers and clock gates around them, and
# never behind a gate, because a stalled write clock would stop the write that
# ends the stall.
proc ifs_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set drivers {}
foreach net $leaf_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lappend drivers [list $net {*}[ifs_pin_centre $driver]]
}
set hung 0
foreach entry $::ifs_macro_clock_pins {
    lassign $entry inst_name pin_name old_net
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [ifs_pin_centre $iterm] pin_x pin_y
    set best ""
    set best_distance 0
    foreach candidate $drivers {
        lassign $candidate net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    utl::info FLW 1022 "$inst_name/$pin_name on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver"
    incr hung
}
if {$hung != [llength $::ifs_macro_clock_pins]} {
    utl::error FLW 1023 "hung $hung of [llength $::ifs_macro_clock_pins] macro clock pins"
}

# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival, which exists
# only now.
set ::clock_tree_built 1
source $::env(IFS_FLOW_SDC)

# TIMING REPAIR
estimate_parasitics -placement
ifs_report_stage cts_before_repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $::env(REPORTS_DIR)
ifs_report_stage cts
report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
report_clock_latency -clocks clk > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -format full_clock > $reports/cts_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock > $reports/cts_hold_paths.rpt
