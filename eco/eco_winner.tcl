source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)

# LOOKUP
# Registers keep their RTL names with the mapper's suffix, and the names in
# the database carry escaped brackets.
proc eco_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        set prefix "$name\$"
        if {$plain eq $name || [string equal -length [string length $prefix] $prefix $plain]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        utl::error FLW 1201 "ECO: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 1202 "ECO: no master $name"
    }
    return $master
}

proc eco_pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 1203 "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

# The true value of a register whose cell has only QN, from an inverter that
# the netlist already has on that QN.
proc eco_true_net {inst} {
    set inverted [eco_pin_net $inst QN]
    foreach iterm [$inverted getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match "INV*" [[$load getMaster] getName]]} continue
        set net [[$load findITerm Y] getNet]
        if {$net ne "NULL"} { return $net }
    }
    utl::error FLW 1204 "ECO: no inverter on the QN of [$inst getName]"
}

# WIRES BEFORE
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return $data
}
set signatures {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set signatures [$net getName] [wire_signature $net]
}

# WINNER LOGIC
# The flops map to cells with QN only, and each holds its RTL value. The
# winner register loads winner_next while busy and not scored, so forcing it
# to 1 in that cycle when lane 0 is forced and lane 1 is not gives
#   winner_next = (cost1 < cost0) | (forced0 & !forced1)
# in front of the logic that synthesis made for the old comparison.
set winner [eco_register {u_result.winner[0]}]
set busy [eco_register u_result.busy]
set scored [eco_register u_result.scored]
set forced0 [eco_register {u_result.result_forced[0]}]
set forced1 [eco_register {u_result.result_forced[1]}]

set busy_net [eco_true_net $busy]
set not_scored_net [eco_pin_net $scored QN]
set forced0_net [eco_true_net $forced0]
set not_forced1_net [eco_pin_net $forced1 QN]
set old_next_net [eco_pin_net $winner D]
utl::info FLW 1205 "ECO: busy [$busy_net getName], not scored [$not_scored_net getName], forced0 [$forced0_net getName], not forced1 [$not_forced1_net getName], old next state [$old_next_net getName]"

# EDIT
# Fillers give way to the new cells, and the incremental routing round is
# opened before the edits, so that it reroutes only the nets whose pins
# change. Parasitics are not extracted here, because extract_parasitics drops
# the router's patches.
source $::env(IFS_FLOW_DIR)/global_route.tcl
remove_fillers
global_route -start_incremental

set anchor [$winner getLocation]
set tie [odb::dbInst_create $block [eco_master AND4x1_ASAP7_75t_R] eco_winner_forced_tie]
set next [odb::dbInst_create $block [eco_master OR2x2_ASAP7_75t_R] eco_winner_next]
set tie_net [odb::dbNet_create $block eco_winner_forced_tie_net]
set next_net [odb::dbNet_create $block eco_winner_next_net]

[$tie findITerm A] connect $busy_net
[$tie findITerm B] connect $not_scored_net
[$tie findITerm C] connect $forced0_net
[$tie findITerm D] connect $not_forced1_net
[$tie findITerm Y] connect $tie_net
[$next findITerm A] connect $old_next_net
[$next findITerm B] connect $tie_net
[$next findITerm Y] connect $next_net
[$winner findITerm D] disconnect
[$winner findITerm D] connect $next_net

foreach inst [list $tie $next] {
    $inst setLocation {*}$anchor
    $inst setPlacementStatus PLACED
}
global_connect

set eco_insts [list [$tie getName] [$next getName]]
set eco_nets {}
foreach inst [list $tie $next] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set eco_nets [$net getName] 1 }
    }
}
utl::info FLW 1206 "ECO: 2 cells added on [dict size $eco_nets] nets"

# LEGALIZE
# Only the new cells may move. Every other cell is locked around the
# detailed placement and set back to PLACED after it.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $eco_insts} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst [list $tie $next] {
    lassign [$inst getLocation] x y
    utl::info FLW 1207 "ECO: [$inst getName] [[$inst getMaster] getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

# NEIGHBOURS
# A new cell lands among the vias and M2 wires of its neighbours, so the nets
# with a pin within 3 um of it are rerouted too.
set reach [ord::microns_to_dbu 3.0]
set neighbour_nets {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach eco_inst [list $tie $next] {
        set eco_box [$eco_inst getBBox]
        if {[$box xMax] < [$eco_box xMin] - $reach || [$box xMin] > [$eco_box xMax] + $reach} continue
        if {[$box yMax] < [$eco_box yMin] - $reach || [$box yMin] > [$eco_box yMax] + $reach} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {![dict exists $eco_nets [$net getName]]} { dict set neighbour_nets [$net getName] 1 }
        }
        break
    }
}

# REROUTE
# The kept wires of the clock nets with a non-default rule gave the router
# M1 and M2 spacing markers against the rails that it could not clear, so
# those nets are rerouted as well.
set reroute_nets [concat [dict keys $eco_nets] [dict keys $neighbour_nets]]
set rule_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getNonDefaultRule] eq "NULL" || [dict exists $eco_nets $name] || [dict exists $neighbour_nets $name]} continue
    lappend reroute_nets $name
    incr rule_nets
}
foreach name $reroute_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 1208 "ECO: [dict size $neighbour_nets] neighbouring nets, $rule_nets nets with a non-default rule, [llength $reroute_nets] nets rerouted in all"
global_route -end_incremental
detailed_route -output_drc $reports/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1

set markers 0
if {[file exists $reports/5_eco_drc.rpt]} {
    set stream [open $reports/5_eco_drc.rpt r]
    foreach line [split [read $stream] "\n"] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $stream
}

# NETS REROUTED
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $eco_nets $name]} continue
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [wire_signature $net]} { lappend rerouted $name }
}
set summary [open $reports/eco.rpt w]
puts $summary "cells added [llength $eco_insts]"
puts $summary "nets changed [dict size $eco_nets]"
puts $summary "neighbouring nets [dict size $neighbour_nets]"
puts $summary "nets with a non-default rule [expr {$rule_nets}]"
puts $summary "other nets rerouted [llength $rerouted]"
puts $summary "router markers $markers"
close $summary

# The list of touched objects feeds the picture of the region.
set touched [open $reports/eco_objects.txt w]
foreach name $eco_insts { puts $touched "cell $name" }
foreach name [dict keys $eco_nets] { puts $touched "net $name" }
foreach name $rerouted { puts $touched "rerouted $name" }
close $touched
utl::info FLW 1209 "ECO: [dict size $eco_nets] nets changed, [llength $rerouted] other nets rerouted, $markers router markers"
if {$markers} {
    utl::error FLW 1210 "ECO: the router left $markers markers"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
