source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)

# CHANGE LIST
# flow/eco_changes.tcl lists the changes, one command a line:
#   eco_size INSTANCE MASTER            another drive or Vt of the same function
#   eco_buffer NET MASTER {LOAD_PINS}   a buffer in front of some loads of a net
#   eco_hold LOAD_PIN MASTER            a delay cell in front of one load pin
#   eco_clock GATE NET                  a clock gate's CLK pin onto another clock net
# The list is read first and applied once the incremental routing round is
# open.
set eco_list {}
proc eco_size {name master} { lappend ::eco_list [list size $name $master] }
proc eco_buffer {net master loads} { lappend ::eco_list [list buffer $net $master $loads] }
proc eco_hold {pin master} { lappend ::eco_list [list hold $pin $master] }
proc eco_clock {gate net} { lappend ::eco_list [list clock $gate $net] }
source $::env(IFS_FLOW_DIR)/eco_changes.tcl

# An empty list passes the routed database on unchanged.
if {![llength $eco_list]} {
    utl::info FLW 1104 "ECO: no change listed, the routed database goes on as it is"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 1101 "ECO: no master $name"
    }
    return $master
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1102 "ECO: no instance $name"
    }
    return $inst
}

# Pins and nets by their exact names. A name such as gen_bank[0].u_macro/A
# would read as a wildcard in get_pins.
proc eco_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 1107 "ECO: no pin $name"
    }
    return $pin
}

proc eco_net {name} {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
        utl::error FLW 1108 "ECO: no net $name"
    }
    return $net
}

# A new buffer goes to the centre of the pins that it drives.
proc eco_centre {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set count [llength $pins]
    return [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
}

# Records the nets on every pin of a changed or new instance. insert_buffer
# appends a number to the names that it is given, so new instances are
# taken from its result.
set eco_nets {}
set eco_insts {}
proc eco_mark_inst {inst} {
    dict set ::eco_insts [$inst getName] 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set ::eco_nets [$net getName] 1
        }
    }
}

# WIRES BEFORE
# The encoded wire of every routed net, to count afterwards how many nets the
# router changed besides those of the list.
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

# EDIT
# Parasitics are never extracted here before the database is written,
# because extract_parasitics drops the router's patches, and the router then
# finds markers on every net that had one. The incremental routing round is
# opened before the edits, so that it reroutes only the nets whose pins
# change.
source $::env(IFS_FLOW_DIR)/global_route.tcl
remove_fillers
global_route -start_incremental

set index 0
foreach change $eco_list {
    switch [lindex $change 0] {
        size {
            lassign $change kind name master_name
            set inst [eco_inst $name]
            if {![$inst swapMaster [eco_master $master_name]]} {
                utl::error FLW 1103 "ECO: $name cannot take $master_name"
            }
            eco_mark_inst $inst
        }
        buffer {
            lassign $change kind net_name master_name load_names
            eco_master $master_name
            set pins [lmap name $load_names {eco_pin $name}]
            set buffer [insert_buffer -buffer_cell $master_name -net [eco_net $net_name] -load_pins $pins \
                -location [eco_centre $pins] -buffer_name eco_buffer_$index -net_name eco_net_$index]
            eco_mark_inst [sta::sta_to_db_inst $buffer]
        }
        hold {
            lassign $change kind pin_name master_name
            eco_master $master_name
            set buffer [insert_buffer -buffer_cell $master_name -load_pins [list [eco_pin $pin_name]] \
                -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
            eco_mark_inst [sta::sta_to_db_inst $buffer]
        }
        clock {
            # The gate does not move: its old and its new clock net are
            # rerouted, and both keep their non-default rule.
            lassign $change kind gate_name net_name
            set clock_pin [[eco_inst $gate_name] findITerm CLK]
            set new_net [$block findNet $net_name]
            if {$clock_pin eq "NULL" || $new_net eq "NULL" || [$clock_pin getNet] eq "NULL"} {
                utl::error FLW 1110 "ECO: no clock pin on $gate_name, or no net $net_name"
            }
            set old_net [$clock_pin getNet]
            if {[$old_net getSigType] ne "CLOCK" || [$new_net getSigType] ne "CLOCK"} {
                utl::error FLW 1111 "ECO: [$old_net getName] and $net_name must both be clock nets"
            }
            $clock_pin disconnect
            $clock_pin connect $new_net
            dict set eco_nets [$old_net getName] 1
            dict set eco_nets $net_name 1
        }
    }
    incr index
}
utl::info FLW 1105 "ECO: applied $index changes on [dict size $eco_nets] nets"

# LEGALIZE
# Only new and resized cells may move. Every other cell is locked around the
# detailed placement and set back to PLACED after it.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $eco_insts [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach name [dict keys $eco_insts] {
    eco_mark_inst [eco_inst $name]
}

# NEIGHBOURS
# The router keeps the wires of every other net as they are. A new or
# resized cell lands among the vias and M2 wires of its neighbours, so the
# nets with a pin within 3 um of a changed cell are rerouted too.
set reach [ord::microns_to_dbu 3.0]
set windows {}
foreach name [dict keys $eco_insts] {
    set box [[eco_inst $name] getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbour_nets {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window lx ly ux uy
        if {[$box xMax] < $lx || [$box xMin] > $ux || [$box yMax] < $ly || [$box yMin] > $uy} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {![dict exists $eco_nets [$net getName]]} { dict set neighbour_nets [$net getName] 1 }
        }
        break
    }
}

# REROUTE
# Only the changed nets, their neighbours and the clock nets with a
# non-default rule lose their wires. The kept wires of the rule nets gave the
# router M1 and M2 spacing markers against the rails that it could not clear
# (447 of 460 on run 13), so they are rerouted as well.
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
utl::info FLW 1109 "ECO: [dict size $neighbour_nets] neighbouring nets, $rule_nets nets with a non-default rule, [llength $reroute_nets] nets rerouted in all"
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
puts $summary "changes $index"
puts $summary "cells added or resized [dict size $eco_insts]"
puts $summary "nets changed [dict size $eco_nets]"
puts $summary "neighbouring nets [dict size $neighbour_nets]"
puts $summary "nets with a non-default rule $rule_nets"
puts $summary "other nets rerouted [llength $rerouted]"
puts $summary "router markers $markers"
close $summary

# The list of touched objects feeds the picture of the region.
set touched [open $reports/eco_objects.txt w]
foreach name [dict keys $eco_insts] { puts $touched "cell $name" }
foreach name [dict keys $eco_nets] { puts $touched "net $name" }
foreach name $rerouted { puts $touched "rerouted $name" }
close $touched
utl::info FLW 1106 "ECO: [dict size $eco_nets] nets changed, [llength $rerouted] other nets rerouted, $markers router markers"
if {$markers} {
    utl::error FLW 1110 "ECO: the router left $markers markers"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
