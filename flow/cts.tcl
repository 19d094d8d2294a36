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

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off here and hung on the
# register tree in post_cts.tcl.
set block [ord::get_db_block]
set ::ifs_macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set pin_name [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 1001 "[$inst getName]/$pin_name is on no net before the clock tree"
        }
        lappend ::ifs_macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
        $iterm disconnect
    }
}
if {[llength $::ifs_macro_clock_pins] != 11} {
    utl::error FLW 1002 "expected 11 macro clock pins, found [llength $::ifs_macro_clock_pins]"
}
utl::info FLW 1003 "took [llength $::ifs_macro_clock_pins] macro clock pins off the clock net for the tree"
