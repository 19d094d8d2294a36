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

# Pins keep clear of the macros beside an edge by the halo and a little more.
set clearance 3.0

# NORTH
# The reference stream enters over the window loader, between the two pairs
# of reference banks.
set ref0_east [lindex [macro_box {^gen_bank\[1\]\.u_ref0\.}] 2]
set ref1_west [lindex [macro_box {^gen_bank\[0\]\.u_ref1\.}] 0]
set_io_pin_constraint -pin_names [port_names ref_*] \
    -region top:[expr {$ref0_east + $clearance}]-[expr {$ref1_west - $clearance}]

# WEST
# Source, mask and command ports lie between the south-west macros and the
# reference banks of the west pair.
set south_top [lindex [macro_box {^gen_mask\[0\]\.u_mask_ram\.}] 3]
set north_bottom [lindex [macro_box {^gen_bank\[0\]\.u_ref0\.}] 1]
set_io_pin_constraint -pin_names [port_names {src_* mask_* cmd_*}] \
    -region left:[expr {$south_top + $clearance}]-[expr {$north_bottom - $clearance}]

# EAST
# Results leave below the east reference bank, next to the result unit.
set east_bottom [lindex [macro_box {^gen_bank\[1\]\.u_ref1\.}] 1]
set_io_pin_constraint -pin_names [port_names res_*] \
    -region right:[expr {$clearance + 10.0}]-[expr {$east_bottom - $clearance}]

# SOUTH
# The clock enters at the middle of the south edge. Scan and the core reset
# lie west of it, the ring and its clock and reset east of it, all clear of
# the south-west macros.
set middle [expr {$die_ux / 2}]
set south_macros_east [lindex [macro_box {^gen_mask\[1\]\.u_mask_ram\.}] 2]
set_io_pin_constraint -pin_names clk -region bottom:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names [port_names {scan_* rst_n}] \
    -region bottom:[expr {$south_macros_east + 10.0 + $clearance}]-[expr {$middle - 1.0}]
set_io_pin_constraint -pin_names [port_names {ring_*}] \
    -region bottom:[expr {$middle + 1.0}]-[expr {$die_ux - $clearance - 10.0}]
