source $::env(IFS_FLOW_DIR)/flow_checks.tcl

# M8 STRAPS BACK TO THE CORE
set block [ord::get_db_block]
set core [$block getCoreArea]
set clipped 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set outside {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]} continue
            lappend outside $box
        }
        foreach box $outside {
            set layer [$box getTechLayer]
            set lx [expr {max([$box xMin], [$core xMin])}]
            set ux [expr {min([$box xMax], [$core xMax])}]
            set ly [$box yMin]
            set uy [$box yMax]
            set type [$box getWireShapeType]
            odb::dbSBox_destroy $box
            if {$ux > $lx} { odb::dbSBox_create $swire $layer $lx $ly $ux $uy $type }
            incr clipped
        }
    }
}
# The extension also drew M8 supply pins on the die edge. The supply pins
# of the block are its M9 straps, so these go.
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set edge_boxes {}
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M8"} { lappend edge_boxes $box }
            }
            foreach box $edge_boxes {
                odb::dbBox_destroy $box
                incr clipped
            }
        }
    }
}
utl::info FLW 944 "cut $clipped M8 shapes back to the core"

# M6 TO M8 VIAS
# One VIA67 and VIA78 stack every 15 M7 tracks wherever an M8 strap lies over
# an M6 strap of the same net, never on a reserved track. Over a macro and its
# halo a stack stands every third track, because each bank's current comes
# down here in a small area. The M7 pad is drawn longer than the vias' own,
# which fall short of the M7 minimum area.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set pad_half_length [ord::microns_to_dbu 0.036]
set pad_half_width [expr {[$m7 getWidth] / 2}]
set via_step 15
set macro_via_step 3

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
    if {$index % $macro_via_step == 0 && ![dict exists $reserved $x]} {
        lappend candidates $x [expr {$index % $via_step == 0}]
    }
    incr index
}

set macro_boxes {}
set halo [ord::microns_to_dbu 2.0]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc over_macro {x y boxes} {
    foreach box $boxes {
        lassign $box lx ly ux uy
        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} { return 1 }
    }
    return 0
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
            foreach {x sparse} $candidates {
                if {$x - $pad_half_length < $lx || $x + $pad_half_length > $ux} continue
                if {!$sparse && ![over_macro $x $y $macro_boxes]} continue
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
