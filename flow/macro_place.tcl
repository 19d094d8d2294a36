set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "expected one $master named $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_width {inst} { return [ord::dbu_to_microns [[$inst getMaster] getWidth]] }
proc macro_height {inst} { return [ord::dbu_to_microns [[$inst getMaster] getHeight]] }

# Every macro has its pins on the west edge of its LEF (R0). MY turns them
# east. The macro is moved down (or up) to the nearest place where its M4 pins
# sit on M4 tracks, so the router reaches them without jogs.
proc put_macro {inst x y orient direction} {
    set block [ord::get_db_block]
    set m4 [[ord::get_db_tech] findLayer M4]
    set tracks [$block findTrackGrid $m4]
    lassign [$tracks getGridPatternY 0] track_origin count track_step
    set pin_y ""
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
        if {$pin_y ne ""} break
    }
    set y_dbu [ord::microns_to_dbu $y]
    set shift [expr {($y_dbu + $pin_y - $track_origin) % $track_step}]
    if {$shift} {
        set y_dbu [expr {$direction eq "down" ? $y_dbu - $shift : $y_dbu + $track_step - $shift}]
    }
    place_macro -macro_name [$inst getName] -location [list $x [ord::dbu_to_microns $y_dbu]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# REFERENCE BANKS
# Two pairs along the north edge, flush with the west and east edges. The
# banks of a pair face each other across the channel that holds the pipe's
# read and horizontal stages. The window loader takes the gap between pairs.
set loader_gap 22.0
set ref0_bank0 [find_macro fakeregfile_128x64 {^gen_bank\[0\]\.u_ref0\.}]
set ref0_bank1 [find_macro fakeregfile_128x64 {^gen_bank\[1\]\.u_ref0\.}]
set ref1_bank0 [find_macro fakeregfile_128x64 {^gen_bank\[0\]\.u_ref1\.}]
set ref1_bank1 [find_macro fakeregfile_128x64 {^gen_bank\[1\]\.u_ref1\.}]
set bank_width [macro_width $ref0_bank0]
set bank_y [expr {$core_uy - [macro_height $ref0_bank0]}]
set pair_width [expr {($core_ux - $core_lx - $loader_gap) / 2}]

put_macro $ref0_bank0 $core_lx $bank_y MY down
put_macro $ref0_bank1 [expr {$core_lx + $pair_width - $bank_width}] $bank_y R0 down
put_macro $ref1_bank0 [expr {$core_ux - $pair_width}] $bank_y MY down
put_macro $ref1_bank1 [expr {$core_ux - $bank_width}] $bank_y R0 down

# SOURCE AND MASKS
# Side by side in the south-west corner, pin edges east toward the lanes,
# each with a channel in front of its pins.
set front_channel 10.0
set source [find_macro fakeram7_256x32 {^u_source_ram\.}]
set mask0 [find_macro fakeram_256x64 {^gen_mask\[0\]\.u_mask_ram\.}]
set mask1 [find_macro fakeram_256x64 {^gen_mask\[1\]\.u_mask_ram\.}]
set x $core_lx
foreach inst [list $source $mask0 $mask1] {
    put_macro $inst $x $core_ly MY up
    set x [expr {$x + [macro_width $inst] + $front_channel}]
}

# KEEP-OUTS
# A hard halo on every side, and a zone of limited density in front of the
# pin edge that keeps room for pin escape and the hold buffers of each input.
set halo 2.0
set front_zone 10.0
set front_density 40
foreach inst [list $ref0_bank0 $ref0_bank1 $ref1_bank0 $ref1_bank1 $source $mask0 $mask1] {
    set margin [ord::microns_to_dbu $halo]
    odb::dbBox_create $inst $margin $margin $margin $margin
    set box [$inst getBBox]
    set lx [ord::dbu_to_microns [$box xMin]]
    set ly [ord::dbu_to_microns [$box yMin]]
    set ux [ord::dbu_to_microns [$box xMax]]
    set uy [ord::dbu_to_microns [$box yMax]]
    create_blockage -region [list [expr {max($lx - $halo, $core_lx)}] [expr {max($ly - $halo, $core_ly)}] \
        [expr {min($ux + $halo, $core_ux)}] [expr {min($uy + $halo, $core_uy)}]]
    if {[$inst getOrient] eq "MY"} {
        set zone [list [expr {$ux + $halo}] $ly [expr {min($ux + $front_zone, $core_ux)}] $uy]
    } else {
        set zone [list [expr {max($lx - $front_zone, $core_lx)}] $ly [expr {$lx - $halo}] $uy]
    }
    create_blockage -region $zone -max_density $front_density
}
