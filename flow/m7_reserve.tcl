set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]

# Every third M7 track is blocked over the full height of the block and kept
# for chip routes across it. The supply vias in post_pdn.tcl use the others.
set reserved_phase 2
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved 0
for {set index $reserved_phase} {$index < [llength $tracks]} {incr index 3} {
    set x [lindex $tracks $index]
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
}
utl::info FLW 931 "reserved $reserved of [llength $tracks] M7 tracks for chip routes"
