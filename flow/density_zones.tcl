# The detailed placer takes a partial blockage for a hard one, so the zones of
# limited density in front of the macro pins are lifted for legalization and
# put back afterwards. Global placement has already spread the cells in them.
proc ifs_lift_density_zones {} {
    global ifs_density_zones
    set ifs_density_zones {}
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        set density [$blockage getMaxDensity]
        if {$density <= 0 || $density >= 100} continue
        set box [$blockage getBBox]
        lappend ifs_density_zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $density]
        odb::dbBlockage_destroy $blockage
    }
    utl::info FLW 991 "lifted [llength $ifs_density_zones] density zones for detailed placement"
}

proc ifs_restore_density_zones {} {
    global ifs_density_zones
    set block [ord::get_db_block]
    foreach zone $ifs_density_zones {
        lassign $zone lx ly ux uy density
        set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
        $blockage setMaxDensity $density
    }
    utl::info FLW 992 "restored [llength $ifs_density_zones] density zones"
}
