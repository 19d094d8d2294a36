set block [ord::get_db_block]
set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]

proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        }
    }
    utl::error FLW 961 "no macro named $pattern"
}

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    if {![llength $names]} {
        utl::error FLW 962 "no port matches $patterns"
    }
    return $names
}

# Each group of pins has an edge and a span along it. Release 1.0's pins
# were placed by place_pins under these regions. The pins are now fixed from
# flow/pin_placement.tcl (below), and the regions are checked on them.
set ::ifs_pin_regions {}
proc pin_region {names region} {
    if {![regexp {^(top|bottom|left|right):([-0-9.e]+)-([-0-9.e]+)$} $region -> edge low high]} {
        utl::error FLW 967 "region $region not understood"
    }
    lappend ::ifs_pin_regions [list $names $edge $low $high]
}

# Pins keep clear of the macros beside an edge by the halo and a little more.
set clearance 3.0

# NORTH
# The reference stream enters over the window loader, between the two pairs
# of reference banks.
set ref0_east [lindex [macro_box {^gen_bank\[1\]\.u_ref0\.}] 2]
set ref1_west [lindex [macro_box {^gen_bank\[0\]\.u_ref1\.}] 0]
pin_region [port_names ref_*] \
    top:[expr {$ref0_east + $clearance}]-[expr {$ref1_west - $clearance}]

# WEST
# Source, mask and command ports lie between the south-west macros and the
# reference banks of the west pair.
set south_top [lindex [macro_box {^gen_mask\[0\]\.u_mask_ram\.}] 3]
set north_bottom [lindex [macro_box {^gen_bank\[0\]\.u_ref0\.}] 1]
pin_region [port_names {src_* mask_* cmd_*}] \
    left:[expr {$south_top + $clearance}]-[expr {$north_bottom - $clearance}]

# EAST
# Results leave below the east reference bank, next to the result unit.
set east_bottom [lindex [macro_box {^gen_bank\[1\]\.u_ref1\.}] 1]
pin_region [port_names res_*] \
    right:[expr {$clearance + 10.0}]-[expr {$east_bottom - $clearance}]

# SOUTH
# The clock enters at the middle of the south edge. Scan and the core reset
# lie west of it, the ring and its clock and reset east of it, all clear of
# the south-west macros.
set middle [expr {$die_ux / 2}]
set south_macros_east [lindex [macro_box {^gen_mask\[1\]\.u_mask_ram\.}] 2]
pin_region clk bottom:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
pin_region [port_names {scan_* rst_n}] \
    bottom:[expr {$south_macros_east + 10.0 + $clearance}]-[expr {$middle - 1.0}]
pin_region [port_names {ring_*}] \
    bottom:[expr {$middle + 1.0}]-[expr {$die_ux - $clearance - 10.0}]

# FIXED PINS
# Every pin stays where release 1.0 placed it, and release 1.1 kept it, so
# that the abstract that the chip holds does not change between releases
# (integration notes, Release 1.2). flow/pin_placement.tcl holds each pin's
# layer and box, written by make pin-file from release 1.0's placed database,
# and place_pins then finds no pin left to place. A pin that the file misses,
# a name that the design lacks, or a pin outside its region above stops the
# flow.
set ::ifs_pin_count 0
proc ifs_pin_units {units count} {
    set block [ord::get_db_block]
    if {$units != [$block getDbUnitsPerMicron]} {
        utl::error FLW 963 "pin file in $units units a micron, the database has [$block getDbUnitsPerMicron]"
    }
    set ::ifs_pin_expected $count
}
proc ifs_fixed_pin {name layer x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 964 "pin file names $name, which the design does not have"
    }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    incr ::ifs_pin_count
}
source $::env(IFS_FLOW_DIR)/pin_placement.tcl
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] || $::ifs_pin_count != $::ifs_pin_expected} {
    utl::error FLW 965 "fixed pins: $::ifs_pin_count placed of $::ifs_pin_expected listed, [llength $unplaced] ports without a pin, the first [lindex $unplaced 0]"
}
utl::info FLW 966 "$::ifs_pin_count pins fixed from flow/pin_placement.tcl"

set die_lx [$die xMin]
set die_ly [$die yMin]
set die_hx [$die xMax]
set die_hy [$die yMax]
set outside {}
set checked 0
foreach region $::ifs_pin_regions {
    lassign $region names edge low high
    set low [ord::microns_to_dbu $low]
    set high [ord::microns_to_dbu $high]
    foreach name $names {
        set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
        switch $edge {
            top    { set ok [expr {[$box yMax] == $die_hy && [$box xMin] >= $low && [$box xMax] <= $high}] }
            bottom { set ok [expr {[$box yMin] == $die_ly && [$box xMin] >= $low && [$box xMax] <= $high}] }
            left   { set ok [expr {[$box xMin] == $die_lx && [$box yMin] >= $low && [$box yMax] <= $high}] }
            right  { set ok [expr {[$box xMax] == $die_hx && [$box yMin] >= $low && [$box yMax] <= $high}] }
        }
        incr checked
        if {!$ok} { lappend outside $name }
    }
}
if {[llength $outside] || $checked != $::ifs_pin_count} {
    utl::error FLW 968 "fixed pins: [llength $outside] of $checked outside their region, the first [lindex $outside 0]; $::ifs_pin_count pins fixed"
}
utl::info FLW 969 "$checked fixed pins lie in their regions"
