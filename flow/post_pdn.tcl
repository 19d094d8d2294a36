source $::env(IFS_FLOW_DIR)/flow_checks.tcl

# M6 TO M8 VIAS
# One VIA67 and VIA78 stack every 15 M7 tracks wherever an M8 strap lies over
# an M6 strap of the same net, never on a reserved track. The M7 pad is drawn
# longer than the vias' own, which fall short of the M7 minimum area.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set pad_half_length [ord::microns_to_dbu 0.036]
set pad_half_width [expr {[$m7 getWidth] / 2}]
set via_step 15

set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        dict set reserved [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
}
if {![dict size $reserved]} {
    utl::error FLW 941 "no reserved M7 tracks found"
}
set candidates {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$index % $via_step == 0 && ![dict exists $reserved $x]} { lappend candidates $x }
    incr index
}

proc strap_boxes {net layer_name} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq $layer_name} { lappend boxes $box }
        }
    }
    return $boxes
}

set stacks 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach upper [strap_boxes $net M8] {
        foreach lower [strap_boxes $net M6] {
            set ly [expr {max([$upper yMin], [$lower yMin])}]
            set uy [expr {min([$upper yMax], [$lower yMax])}]
            if {$uy - $ly < 2 * $pad_half_length} continue
            set y [expr {($ly + $uy) / 2}]
            set lx [expr {max([$upper xMin], [$lower xMin])}]
            set ux [expr {min([$upper xMax], [$lower xMax])}]
            foreach x $candidates {
                if {$x - $pad_half_length < $lx || $x + $pad_half_length > $ux} continue
                odb::dbSBox_create $swire $via67 $x $y STRIPE
                odb::dbSBox_create $swire $m7 [expr {$x - $pad_half_width}] [expr {$y - $pad_half_length}] \
                    [expr {$x + $pad_half_width}] [expr {$y + $pad_half_length}] STRIPE
                odb::dbSBox_create $swire $via78 $x $y STRIPE
                incr stacks
            }
        }
    }
}
if {!$stacks} {
    utl::error FLW 942 "no M6 to M8 via was placed"
}
utl::info FLW 943 "joined M6 and M8 with $stacks via stacks"

# CHECKS
ifs_check_macros floorplan
ifs_check_supplies floorplan 1
