source $::env(IFS_FLOW_DIR)/report_stage.tcl

# GATED BRANCHES
# The tree builder balances the branches behind the clock gates coarsely,
# against each other and against the register tree. Each gate whose
# registers are clocked more than 12 ps ahead of the register tree gets a
# buffer in front of its clock pin, one round at a time, until they are level.
proc ifs_clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { return "" }
    return [sta::time_sta_ui [$path arrival]]
}

proc ifs_mean_arrival {pins} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [ifs_clock_arrival $pin]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$count ? $total / $count : ""}]
}

# Register and macro clock pins below a net, through tree buffers, down to
# the next gate.
proc ifs_clock_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } elseif {![string match ICG* $master]} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

proc ifs_balance_gates {root_net delay_cell rounds} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm GCLK]
        if {[$output getNet] eq "NULL"} continue
        dict set gates [$inst getName] [ifs_clock_sinks [$output getNet]]
    }
    set register_tree [ifs_mean_arrival [ifs_clock_sinks $root_net]]
    utl::info FLW 1051 "register tree at [format %.1f $register_tree] ps, [dict size $gates] gates"

    set added 0
    set raised 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ahead {}
        set behind {}
        dict for {gate sinks} $gates {
            set mean [ifs_mean_arrival $sinks]
            if {$mean eq ""} continue
            if {$mean < $register_tree - 12.0} { lappend ahead $gate }
            if {$mean > $register_tree + 12.0} { lappend behind $gate }
        }
        foreach gate $ahead {
            set inst [$block findInst $gate]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $gate/CLK] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name gate_delay_${added} -net_name gate_delay_net_${added}
            incr added
        }

        # A gate clocked late moves one level up the tree, onto the input net
        # of the buffer that drives it. A buffer left without loads goes.
        set moved 0
        foreach gate $behind {
            set clock_pin [[$block findInst $gate] findITerm CLK]
            set net [$clock_pin getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set buffer [$driver getInst]
            if {![regexp {^BUF} [[$buffer getMaster] getName]] || [string match gate_delay_* [$buffer getName]]} continue
            set parent [[$buffer findITerm A] getNet]
            if {$parent eq "NULL" || [$parent getFirstOutput] eq "NULL"} continue
            $clock_pin disconnect
            $clock_pin connect $parent
            incr moved
            incr raised
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "INPUT"} { incr loads }
            }
            if {!$loads} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
            }
        }
        if {![llength $ahead] && !$moved} break
        estimate_parasitics -placement
        utl::info FLW 1052 "round $round: [llength $ahead] gates ahead of the register tree, $moved moved up"
    }
    utl::info FLW 1053 "gate balancing added $added delay buffers and moved $raised gates up"
    return $added
}

# The macro gates are still off the clock net here, so they are not
# balanced.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
ifs_balance_gates [[[ord::get_db_block] findBTerm clk] getNet] BUFx2_ASAP7_75t_L 8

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

# MACRO CLOCK GATES
# Each macro gate is driven from the net one level above the leaf net whose
# driver is nearest to it, so that its 25 fF pin is clocked with the
# registers around it despite the gate's delay. None of these nets lies
# behind a register gate, because a stalled write clock would stop the write
# that ends the stall.
proc ifs_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set drivers {}
foreach net $leaf_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    lappend drivers [list [$input getNet] {*}[ifs_pin_centre $driver]]
}
set hung 0
foreach gate_name $::ifs_macro_gates {
    set clock_pin [[$block findInst $gate_name] findITerm CLK]
    lassign [ifs_pin_centre $clock_pin] pin_x pin_y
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
    $clock_pin connect $best
    incr hung
    utl::info FLW 1022 "$gate_name clocked from [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}
if {$hung != 11} {
    utl::error FLW 1023 "hung $hung of 11 macro clock gates"
}

# MACRO GATE LEVEL
# The balancing above does not move the macro gates. In run 16 it took them
# up to four levels higher on estimates, and the routed macro pins then
# arrived up to 56 ps ahead of their neighbours. At the leaf's parent the
# gate's 70 ps and the wire to it put the pin about 55 ps behind the
# register tree in run 18. A gate more than 12 ps behind therefore moves up
# one level at a time, and goes back down if that leaves it further from
# the register tree than before.
proc ifs_macro_arrival {gate_name} {
    set pin_net [[[[ord::get_db_block] findInst $gate_name] findITerm GCLK] getNet]
    set arrival [ifs_mean_arrival [ifs_clock_sinks $pin_net]]
    if {$arrival eq ""} {
        utl::error FLW 1025 "the macro pin of $gate_name has no clock arrival"
    }
    return $arrival
}

estimate_parasitics -placement
set register_tree [ifs_mean_arrival [ifs_clock_sinks [[$block findBTerm clk] getNet]]]
set settled {}
for {set round 1} {$round <= 3} {incr round} {
    set moved {}
    foreach gate_name $::ifs_macro_gates {
        if {$gate_name in $settled} continue
        set arrival [ifs_macro_arrival $gate_name]
        if {$arrival <= $register_tree + 12.0} {
            lappend settled $gate_name
            continue
        }
        set clock_pin [[$block findInst $gate_name] findITerm CLK]
        set net [$clock_pin getNet]
        set driver [[$net getFirstOutput] getInst]
        set parent [[$driver findITerm A] getNet]
        if {![regexp {^BUF} [[$driver getMaster] getName]] || $parent eq "NULL"} {
            lappend settled $gate_name
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $parent
        lappend moved [list $gate_name $net $arrival]
    }
    if {![llength $moved]} break
    estimate_parasitics -placement
    foreach entry $moved {
        lassign $entry gate_name net before
        set after [ifs_macro_arrival $gate_name]
        if {abs($after - $register_tree) > abs($before - $register_tree)} {
            set clock_pin [[$block findInst $gate_name] findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $net
            lappend settled $gate_name
        }
    }
    estimate_parasitics -placement
    utl::info FLW 1026 "macro gate round $round: [llength $moved] gates tried one level up"
}
foreach gate_name $::ifs_macro_gates {
    utl::info FLW 1024 "$gate_name drives its macro pin at [format %.1f [ifs_macro_arrival $gate_name]] ps against [format %.1f $register_tree] ps"
}

global_connect
estimate_parasitics -placement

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
