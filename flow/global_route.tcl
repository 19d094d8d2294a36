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

# SLEW MARGIN
# The repair after global routing aims 20% under each slew limit. Extraction
# read SE slews 15% above the placement estimate in run 9, and in run 12 the
# enable nets of the pipes' clock gates came within 5% of the limit at this
# stage's estimate.
set ::env(SLEW_MARGIN) 20
