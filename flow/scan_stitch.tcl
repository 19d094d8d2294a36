set block [ord::get_db_block]

# CLOCK OF A FLOP
# Walks back from the clock pin through clock gates and buffers to the port.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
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
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Walks back from a net through buffers and inverters to the flop that drives it.
proc driving_flop {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} { return $cell }
        if {![string match BUF* $master] && ![string match INV* $master]} { return "" }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# SCAN FLOPS BY CLOCK
set flops {clk {} ring_clk {}}
set domain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    if {![dict exists $flops $root]} {
        utl::error FLW 951 "scan flop [$inst getName] is clocked from '$root', not clk or ring_clk"
    }
    dict lappend flops $root $inst
    dict set domain $inst $root
}

# SYNCHRONIZER FIRST STAGES
# A first stage takes its D from a flop of the other clock. Its chain goes on
# straight into its second stage, so that it never ends a chain and feeds no
# flop but the next one.
set next_stage {}
set second_stages {}
dict for {inst root} $domain {
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source eq "" || ![dict exists $domain $source] || [dict get $domain $source] eq $root} continue
    set loads {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    set stage2 ""
    foreach load $loads {
        if {[dict exists $domain $load]} { set stage2 $load }
        if {[string match INV* [[$load getMaster] getName]]} {
            foreach iterm [[[$load findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal] && [dict exists $domain [$iterm getInst]]} { set stage2 [$iterm getInst] }
            }
        }
    }
    if {$stage2 eq ""} {
        utl::error FLW 952 "synchronizer first stage [$inst getName] has no second stage"
    }
    dict set next_stage $inst $stage2
    dict set second_stages $stage2 1
}

# ORDER BY LOCATION
# The flops of a chain are cut into an even number of columns and visited up
# one column and down the next, so each chain starts and ends at the south
# edge, where the scan ports are.
proc centre_x {inst} { return [lindex [$inst getLocation] 0] }
proc centre_y {inst} { return [lindex [$inst getLocation] 1] }

proc serpentine {insts columns} {
    set sorted [lsort -integer -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $insts]
    set order {}
    set size [expr {int(ceil([llength $sorted] / double($columns)))}]
    for {set column 0} {$column < $columns} {incr column} {
        set members [lrange $sorted [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
        set by_y [lsort -integer -command {apply {{a b} {expr {[centre_y $a] - [centre_y $b]}}}} $members]
        if {$column % 2} { set by_y [lreverse $by_y] }
        lappend order {*}$by_y
    }
    return $order
}

proc with_second_stages {order next_stage second_stages} {
    set result {}
    foreach inst $order {
        if {[dict exists $second_stages $inst]} continue
        lappend result $inst
        if {[dict exists $next_stage $inst]} { lappend result [dict get $next_stage $inst] }
    }
    return $result
}

set core_chains 3
set core_flops [lsort -integer -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} [dict get $flops clk]]
set band [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set members [lrange $core_flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]
    lappend chains [with_second_stages [serpentine $members 6] $next_stage $second_stages]
}
lappend chains [with_second_stages [serpentine [dict get $flops ring_clk] 2] $next_stage $second_stages]

# A second stage whose first stage fell into another band has been dropped
# from its own band and follows its first stage, so every flop is in exactly
# one chain.
set stitched 0
foreach chain $chains { incr stitched [llength $chain] }
if {$stitched != [dict size $domain]} {
    utl::error FLW 953 "chains hold $stitched flops, but there are [dict size $domain] scan flops"
}

# STITCH
# SDFH has QN only, so every link of a chain inverts. A bit shifted into the
# k-th flop arrives inverted k - 1 times, and a chain of N flops hands scan_in
# to scan_out inverted N times. Scan patterns must allow for it.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 954 "no port $name"
    }
    return $bterm
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]

    set scan_in [port_net "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low. The tie cell goes, and the port takes the
    # last flop of the chain.
    set scan_out [port_net "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {!$loads} {
            foreach iterm [$old_net getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
            }
            odb::dbNet_destroy $old_net
        }
    }
    $scan_out connect $net

    set clock [dict get $domain [lindex $members 0]]
    puts $report "chain $chain clock $clock length [llength $members]"
    foreach inst $members { puts $report "  [$inst getName]" }
    utl::info FLW 955 "scan chain $chain on $clock holds [llength $members] flops"
}
close $report
