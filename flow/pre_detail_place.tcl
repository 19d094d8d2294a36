source $::env(IFS_FLOW_DIR)/density_zones.tcl
ifs_lift_density_zones

# MACRO CLOCK GATES
# Global placement pulls each macro gate toward the logic of its enable,
# which for the write gates is the window loader, up to 60 um from the bank.
# The gate goes in front of its macro's clock pin instead, 3 um out from the
# halo, so that its 25 fF load hangs on a short wire and the long net is the
# enable, which has over 500 ps of slack. The legalizer then finds its site.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        set gate [$driver getInst]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set offset [ord::microns_to_dbu 5.0]
        if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
            set x [expr {[$macro_box xMin] - $offset - [[$gate getMaster] getWidth]}]
        } else {
            set x [expr {[$macro_box xMax] + $offset}]
        }
        $gate setLocation $x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
        incr moved
    }
}
if {$moved != 11} {
    utl::error FLW 993 "placed $moved of 11 macro clock gates at their pins"
}
utl::info FLW 994 "placed $moved macro clock gates in front of their macro clock pins"
