read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# MACRO TURNED
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

# PIN ON THE WRONG EDGE
set bterm [$block findBTerm clk]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer [expr {[$die xMax] - $height}] 50000 [$die xMax] [expr {50000 + $width}]
    }
}

# BROKEN CHAIN
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

# M7 TRACK OPENED
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
        break
    }
}

# OUTLINE BEFORE RTL FREEZE
# The die of run 9, 168.102 x 112.860 um, whose core alone was near 3:2.
set old_die [odb::Rect]
$old_die init 0 0 [ord::microns_to_dbu 168.102] [ord::microns_to_dbu 112.860]
$block setDieArea $old_die

write_db $::env(RESULTS_DIR)/check_faults.odb
