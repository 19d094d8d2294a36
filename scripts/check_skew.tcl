set odb_file $::env(IFS_SKEW_ODB)
set limit $::env(IFS_SKEW_LIMIT)
if {![file exists $odb_file]} {
    puts "FAIL clock_skew: no database $odb_file, so there is no clock tree to measure"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]

# CLOCK TREE PRESENT
# Without a tree the port net itself drives the clock pins, and a skew
# figure would mean nothing.
foreach port {clk ring_clk} {
    set net [[$block findBTerm $port] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} { incr direct }
    }
    if {$direct} {
        puts "FAIL clock_skew: $port drives $direct clock pins straight from its port, so [file tail $odb_file] has no clock tree"
        exit 1
    }
}

# TIMING AT SS
# Skew is taken from nominal delays, so the OCV derates of the SDC are
# removed once it has been read.
foreach lib $::env(WC_LIB_FILES) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(IFS_FUNC_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

set routed [expr {[[[$block findBTerm clk] getNet] getWire] ne "NULL"}]
if {$routed} {
    # extract_parasitics keeps its result in the database, and timing sees it
    # only once it is read back as SPEF. Without that the routed wires were
    # not timed at all (runs 9 to 21 read skew without them).
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(IFS_SKEW_SPEF)
    file mkdir [file dirname $spef]
    write_spef $spef
    read_spef $spef
    puts "routed: parasitics extracted and read back from $spef"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# MACRO CLOCK PINS
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend macro_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}

# ARRIVALS BY CLOCK
set failures 0
foreach clock {clk ring_clk} {
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach pin $macro_pins {
        if {$clock in [get_full_name [get_property $pin clocks]]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }

    set arrivals {}
    set missing {}
    dict for {name pin} $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            lappend missing $name
            continue
        }
        lappend arrivals [list $name $arrival]
    }
    if {[llength $missing] || ![llength $arrivals]} {
        puts "FAIL clock_skew $clock: [llength $missing] of [dict size $sinks] clock pins have no arrival, first [lindex $missing 0]"
        incr failures
        continue
    }

    set arrivals [lsort -real -index 1 $arrivals]
    set earliest [lindex $arrivals 0 1]
    set latest [lindex $arrivals end 1]
    set skew [expr {$latest - $earliest}]
    foreach entry [lrange $arrivals 0 2] { puts [format "  %-8s early %7.1f ps  %s" $clock [lindex $entry 1] [lindex $entry 0]] }
    foreach entry [lreverse [lrange $arrivals end-2 end]] { puts [format "  %-8s late  %7.1f ps  %s" $clock [lindex $entry 1] [lindex $entry 0]] }

    set line [format "clock_skew %s: %.1f ps over %d clock pins (%.1f to %.1f ps, limit %s ps)" \
        $clock $skew [llength $arrivals] $earliest $latest $limit]
    if {$skew > $limit} {
        puts "FAIL $line"
        incr failures
    } else {
        puts "PASS $line"
    }
}
# MACRO CLOCK PINS AT SS
# Each macro clock pin with its slew, its arrival, the delay of the gate or
# buffer that drives it, and the mean arrival of the registers within 30 um
# of the pin. These lines are a report, not part of the verdict.
set reach [ord::microns_to_dbu 30.0]
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    lappend register_pins [list $pin $x $y]
}
foreach pin $macro_pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set driver_input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set driver_arrival [get_property [get_pins "[$driver getName]/$driver_input"] arrival_max_rise]
    set total 0.0
    set count 0
    foreach entry $register_pins {
        lassign $entry register x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
        set total [expr {$total + [get_property $register arrival_max_rise]}]
        incr count
    }
    set neighbours [expr {$count ? [format "%.1f ps over %d registers" [expr {$total / $count}] $count] : "no register"}]
    puts [format "  macro clock %-44s slew %6.1f ps  arrival %6.1f ps  %s %s delay %5.1f ps  neighbours %s" \
        [get_full_name $pin] $slew $arrival [[$driver getMaster] getName] [$driver getName] \
        [expr {$arrival - $driver_arrival}] $neighbours]
}

if {$failures} { exit 1 }
