# M7 RESERVATION
# Chip routes cross the block on every third M7 track. The floorplan blocks
# those tracks, and the router must see the blockages before it starts.
set block [ord::get_db_block]
set reserved 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} { incr reserved }
}
if {!$reserved} {
    utl::error FLW 1031 "no reserved M7 track is blocked before global routing"
}
utl::info FLW 1032 "$reserved reserved M7 tracks are blocked for global routing"

# LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
