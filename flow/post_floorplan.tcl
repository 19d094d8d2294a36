source $::env(IFS_FLOW_DIR)/flow_checks.tcl

ifs_check_setup floorplan

source $::env(IFS_FLOW_DIR)/m7_reserve.tcl
source $::env(IFS_FLOW_DIR)/scan_swap.tcl
