source $::env(IFS_FLOW_DIR)/density_zones.tcl
ifs_lift_density_zones
