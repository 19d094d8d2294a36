source $::env(IFS_FLOW_DIR)/density_zones.tcl

# DENSITY ZONES
# The detailed placer takes the zones in front of the macro pins for hard
# blockages, and they hold no cells that it would move. Hold buffers for the
# macro inputs belong in them, so they stay lifted from here on.
ifs_lift_density_zones

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, where it is about 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK GATES
# Each macro clock pin is driven by its own gate in the SRAM wrapper. The
# tree builder would balance those gates with the register gates, behind
# which the 25 fF pin arrives late, so their clock inputs are taken off here
# and hung one level higher in post_cts.tcl.
set block [ord::get_db_block]
set ::ifs_macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            utl::error FLW 1001 "$pin_name has no driver before the clock tree"
        }
        set gate [[$net getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
            utl::error FLW 1004 "$pin_name is not driven by a clock gate of its own"
        }
        lappend ::ifs_macro_gates [$gate getName]
        [$gate findITerm CLK] disconnect
    }
}
if {[llength $::ifs_macro_gates] != 11} {
    utl::error FLW 1002 "expected 11 macro clock gates, found [llength $::ifs_macro_gates]"
}
utl::info FLW 1003 "took [llength $::ifs_macro_gates] macro clock gates off the clock net for the tree"
