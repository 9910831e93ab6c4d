source $::env(FLOW_TCL_DIR)/setup.tcl
source $::env(FLOW_TCL_DIR)/scan.tcl

# scan chains by location, after global placement
scan_stitch
