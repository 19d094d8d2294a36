set odb_file $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(IFS_CHECK_ODB)]} { set odb_file $::env(IFS_CHECK_ODB) }
read_db $odb_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc verdict {name ok detail} {
    upvar #0 failures failures
    if {!$ok} { incr failures }
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# UTILIZATION AND ASPECT
# Cells, taps and macros over the core, as the specification counts it.
set used 0.0
set macros {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
    if {[string match SDFH* [$master getName]]} { lappend scan_flops $inst }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - 52.0) <= 1.0}] [format "%.1f%% of the core (target 52%% +- 1)" $utilization]

# The 3:2 applies to the die, which is the outline that the LEF abstract
# hands to chip integration. Its width may differ from 1.5 times its height
# by one placement site.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set site_width 0.054
set outline_error [expr {$die_width - 1.5 * $die_height}]
verdict outline [expr {abs($outline_error) <= $site_width + 1e-6}] \
    [format "die %.3f x %.3f um, width - 1.5 x height = %.3f um (one site %.3f)" $die_width $die_height $outline_error $site_width]

# MACROS
verdict macro_count [expr {[llength $macros] == 7}] "[llength $macros] macros (7 expected)"
set turned {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY MX R180}} { lappend turned "[$inst getName] [$inst getOrient]" }
}
verdict macro_orientation [expr {![llength $turned]}] [expr {[llength $turned] ? [join $turned {, }] : "every macro mirrored only"}]

# KEEP-OUTS
# Every macro needs a halo of at least 1.9 um, no cell inside it, and a zone
# of limited density at least 8 um deep in front of its pin edge.
set missing {}
foreach inst $macros {
    set name [$inst getName]
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < 1.9 || [um [$halo yMin]] < 1.9 || [um [$halo xMax]] < 1.9 || [um [$halo yMax]] < 1.9} {
        lappend missing "$name has no 2 um halo"
    }
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set front_x [expr {$pins_east ? [$box xMax] + [ord::microns_to_dbu 4.0] : [$box xMin] - [ord::microns_to_dbu 4.0]}]
    set zone_found 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage getMaxDensity] <= 0 || [$blockage getMaxDensity] >= 100} continue
        if {[$area xMin] <= $front_x && $front_x <= [$area xMax] && [$area yMin] <= [$box yMin] && [$box yMax] <= [$area yMax]
            && [um [$area getDX]] >= 7.9} {
            set zone_found 1
        }
    }
    if {!$zone_found} { lappend missing "$name has no density-limited zone in front of its pins" }
    set reach [ord::microns_to_dbu 1.9]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || [[$cell getMaster] getType] eq "CORE_WELLTAP"} continue
        set cbox [$cell getBBox]
        if {[$cbox xMax] > [$box xMin] - $reach && [$cbox xMin] < [$box xMax] + $reach
            && [$cbox yMax] > [$box yMin] - $reach && [$cbox yMin] < [$box yMax] + $reach} {
            lappend missing "[$cell getName] lies in the halo of $name"
            break
        }
    }
}
verdict keep_outs [expr {![llength $missing]}] [expr {[llength $missing] ? [join [lrange $missing 0 4] {; }] : "halos, empty halos and front zones at all 7 macros"}]

# PIN SIDES
set sides {
    ref_* north src_* west mask_* west cmd_* west res_* east ring_* south
    scan_* south clk south rst_n south
}
set wrong {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} { set side $edge; break }
    }
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || $side eq ""} {
        lappend wrong "$name unplaced or without a side"
        continue
    }
    set actual [expr {
        [$box xMin] <= [$die xMin] ? "west" :
        [$box xMax] >= [$die xMax] ? "east" :
        [$box yMin] <= [$die yMin] ? "south" :
        [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    if {$actual ne $side} { lappend wrong "$name on $actual, not $side" }
    if {$name eq "clk" && abs([um [expr {[$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]}]] / 2.0) > 2.0} {
        lappend wrong "clk is not at the middle of the south edge"
    }
}
verdict pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] {; }] : "$signal_ports ports on their edges"}]

# SCAN CHAINS
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        } else {
            return ""
        }
    }
    return ""
}

proc reaches_port {net name} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $name} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return 0
}

proc through_buffers {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} { return $cell }
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

# The scan element after a net: the one SI pin or scan_out port that it
# reaches through buffers, which repair may have put on the chain.
proc scan_next {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                set master [[$cell getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $cell]
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal]} { lappend next_nets [$output getNet] }
                    }
                }
            }
        }
        set nets $next_nets
    }
    if {[llength $found] != 1} { return {} }
    return [lindex $found 0]
}

set domain {}
foreach inst $scan_flops { dict set domain $inst [clock_root $inst] }
set chain_faults {}
set seen {}
set lengths {}
foreach {chain expected} {0 clk 1 clk 2 clk 3 ring_clk} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        lappend chain_faults "no port scan_in\[$chain\]"
        continue
    }
    lassign [scan_next [$scan_in getNet]] kind element
    set length 0
    set last ""
    while {$kind eq "flop"} {
        if {[dict exists $seen $element]} {
            lappend chain_faults "chain $chain loops at [$element getName]"
            set kind ""
            break
        }
        dict set seen $element $chain
        if {[dict get $domain $element] ne $expected} {
            lappend chain_faults "chain $chain ($expected) holds [$element getName] on '[dict get $domain $element]'"
        }
        if {![reaches_port [[$element findITerm SE] getNet] scan_en]} {
            lappend chain_faults "[$element getName] has SE off scan_en"
        }
        incr length
        set last $element
        lassign [scan_next [[$element findITerm QN] getNet]] kind element
    }
    if {$kind ne "port" || [$element getName] ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\] after $length flops"
    }
    if {$last ne ""} {
        set source [through_buffers [[$last findITerm D] getNet]]
        if {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $last]} {
            lappend chain_faults "chain $chain ends on synchronizer first stage [$last getName]"
        }
    }
    lappend lengths $length
}
if {[dict size $seen] != [llength $scan_flops]} {
    lappend chain_faults "[expr {[llength $scan_flops] - [dict size $seen]}] of [llength $scan_flops] scan flops are in no chain"
}
verdict scan_chains [expr {![llength $chain_faults]}] [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] {; }] : "4 chains of $lengths flops, each on one clock, scan_in to scan_out"}]

# ROUTING LAYERS
set max_layer $::env(MAX_ROUTING_LAYER)
set min_layer $::env(MIN_ROUTING_LAYER)
verdict routing_layers [expr {$max_layer eq "M7" && $min_layer eq "M2"}] "signal routing $min_layer to $max_layer (M2 to M7 expected)"

set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    dict set reserved [expr {([$box xMin] + [$box xMax]) / 2}] 1
}
set residues {0 0 1 0 2 0}
set index 0
foreach x $tracks {
    if {[dict exists $reserved $x]} { dict incr residues [expr {$index % 3}] }
    incr index
}
set phase [lindex [lsort -stride 2 -index 1 -integer -decreasing $residues] 0]
set pattern_ok 1
set index 0
foreach x $tracks {
    if {[dict exists $reserved $x] != ($index % 3 == $phase)} { set pattern_ok 0 }
    incr index
}
set share [expr {[dict size $reserved] / double([llength $tracks])}]
verdict m7_reservation [expr {$pattern_ok && abs($share - 1.0 / 3) < 0.01}] \
    [format "%d of %d M7 tracks blocked over the full height (%.3f, one in three expected)" [dict size $reserved] [llength $tracks] $share]

set crossing 0
set spacing [$m7 getSpacing]
set half_width [expr {[$m7 getWidth] / 2}]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set shapes {}
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] via_x via_y
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] eq $m7} {
                        lappend shapes [list [expr {$via_x + [$shape xMin]}] [expr {$via_x + [$shape xMax]}]]
                    }
                }
            } elseif {[$box getTechLayer] eq $m7} {
                set shapes [list [list [$box xMin] [$box xMax]]]
            } else {
                continue
            }
            foreach shape $shapes {
                lassign $shape lx ux
                dict for {x -} $reserved {
                    if {$lx < $x + $half_width + $spacing && $ux > $x - $half_width - $spacing} { incr crossing }
                }
            }
        }
    }
}
verdict m7_tracks_free [expr {$crossing == 0}] "$crossing supply shapes on M7 come within spacing of a reserved track"

if {$failures} {
    utl::error FLW 981 "$failures floorplan checks fail on $odb_file"
}
puts "every floorplan check passes on $odb_file"
