# TIMING SETUP
# rst_n and ring_rst_n are asynchronous and bounded by set_max_delay alone, so
# they are the only inputs allowed without an input delay.
proc ifs_check_setup {stage} {
    set report $::env(REPORTS_DIR)/${stage}_check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
        -no_input_delay -no_output_delay -loops -generated_clocks > $report
    set stream [open $report r]
    set lines [split [read $stream] "\n"]
    close $stream

    set problems {}
    set heading ""
    foreach line $lines {
        if {[string match "Warning:*" $line]} {
            set heading $line
            continue
        }
        set name [string trim $line]
        if {$name eq ""} continue
        if {[string match "*missing set_input_delay*" $heading] && $name in {rst_n ring_rst_n}} continue
        lappend problems "$heading $name"
    }
    if {[llength $problems]} {
        utl::error FLW 911 "check_setup after $stage found [llength $problems] problems, first: [lindex $problems 0] (see $report)"
    }
    utl::info FLW 912 "check_setup after $stage is clean"
}

# SUPPLIES
# Before placement only fixed cells (taps, macros) are held to the grid,
# because the tie cells that repair_tie_fanout drops are not on rows yet.
proc ifs_check_supplies {stage {floorplanning 0}} {
    set block [ord::get_db_block]
    set open_pins 0
    set first ""
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open_pins
                if {$first eq ""} { set first "[$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open_pins} {
        utl::error FLW 913 "$open_pins supply pins are not on a supply net after $stage, first: $first"
    }
    foreach net {VDD VSS} {
        set options [expr {$floorplanning ? "-floorplanning" : ""}]
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            utl::error FLW 914 "power grid of $net fails after $stage: $message"
        }
    }
    utl::info FLW 915 "every supply pin is connected after $stage"
}

# MACROS
proc ifs_check_macros {stage} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    if {[llength $macros] != 7} {
        utl::error FLW 916 "expected 7 macros after $stage, found [llength $macros]"
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            lappend faults "$name is turned ([$inst getOrient])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        utl::error FLW 917 "illegal macros after $stage: [join $faults {; }]"
    }
    utl::info FLW 918 "7 macros are fixed, mirrored only, inside the core and apart after $stage"
}
