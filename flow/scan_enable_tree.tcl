set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE TREE
# scan_en reaches every SE pin of the chains and the test enable of every
# clock gate. Left to the flow's repair, it was buffered for wire estimates
# that sat 15% under the extracted slews (run 9: 286 ps at placement, 328.8 ps
# signed off against 320 ps), on leaf nets of 30 to 50 pins. Here the sinks
# are cut by location into leaf nets of at most 16 pins within 40 um of half
# perimeter, and the leaf buffers again into groups of at most 12 within
# 90 um, until the port drives 12 buffers or fewer. The tree's buffers and
# inner nets are marked dont_touch, so later repair leaves their fanout and
# span as built here.
set leaf_pins 16
set leaf_span 40.0
set branch_pins 12
set branch_span 90.0
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]
if {$leaf_master eq "NULL" || $branch_master eq "NULL"} {
    utl::error FLW 961 "scan enable tree buffers not found in the library"
}

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    utl::error FLW 962 "scan_en drives nothing"
}

# The tree hangs below the port's input buffer.
set port_loads {}
foreach iterm [$scan_en getITerms] {
    if {[$iterm isInputSignal]} { lappend port_loads $iterm }
}
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set scan_en [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

# A sink is an input pin with its location in microns.
proc sink_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc half_perimeter {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Cuts a list of {iterm x y} at the median of its longer side until every
# group meets both bounds.
proc split_sinks {sinks max_pins max_span} {
    if {[llength $sinks] <= $max_pins && [half_perimeter $sinks] <= $max_span} {
        return [list $sinks]
    }
    if {[llength $sinks] < 2} {
        return [list $sinks]
    }
    set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_pins $max_span] \
        [split_sinks [lrange $sorted $half end] $max_pins $max_span]]
}

proc centre {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Drives each group from a new buffer placed at its centre, and returns the
# buffers' inputs as the sinks of the next level. A buffer and its net never
# share a name, since a Verilog netlist cannot hold both.
proc drive_groups {groups master level} {
    set block [ord::get_db_block]
    set next {}
    set index 0
    foreach group $groups {
        set name "scan_en_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $net
        }
        [$buffer findITerm Y] connect $net
        lassign [centre $group] x y
        $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $buffer setPlacementStatus PLACED
        lappend ::tree_parts $buffer $net
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    return $next
}

# The timing-driven placement has buffered scan_en for its own estimates.
# Those buffers go, and their loads come back to the root net.
set loads {}
set old_buffers {}
set nets [list $scan_en]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            lappend loads $iterm
        }
    }
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $scan_en
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
utl::info FLW 966 "removed [llength $old_buffers] placement buffers from scan_en"

set tree_parts {}
set sinks {}
foreach iterm [$scan_en getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks [list $iterm {*}[sink_location $iterm]]
}
if {[llength $sinks] <= $branch_pins} {
    utl::error FLW 963 "scan_en has only [llength $sinks] sinks"
}
set sink_count [llength $sinks]

set leaves [split_sinks $sinks $leaf_pins $leaf_span]
set sinks [drive_groups $leaves $leaf_master leaf]
set levels 1
set report [open $::env(REPORTS_DIR)/scan_enable_tree.rpt w]
puts $report "level leaf: [llength $leaves] buffers for $sink_count sinks"
while {[llength $sinks] > $branch_pins} {
    set groups [split_sinks $sinks $branch_pins $branch_span]
    set sinks [drive_groups $groups $branch_master branch$levels]
    puts $report "level branch$levels: [llength $groups] buffers"
    incr levels
}
foreach sink $sinks {
    [lindex $sink 0] connect $scan_en
}
puts $report "port scan_en drives [llength $sinks] buffers"

# Marked once every pin is connected, since a dont_touch cell takes no new
# connection.
foreach {buffer net} $tree_parts {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
}

# LEAF BOUNDS
set worst_pins 0
set worst_span 0.0
foreach group $leaves {
    set worst_pins [expr {max($worst_pins, [llength $group])}]
    set worst_span [expr {max($worst_span, [half_perimeter $group])}]
}
puts $report [format "largest leaf: %d pins, widest leaf: %.1f um" $worst_pins $worst_span]
close $report
if {$worst_pins > $leaf_pins} {
    utl::error FLW 964 "a scan_en leaf net has $worst_pins pins, over $leaf_pins"
}
utl::info FLW 965 [format "scan_en tree: %d sinks, %d leaf buffers, %d levels, widest leaf %.1f um" \
    $sink_count [llength $leaves] $levels $worst_span]
