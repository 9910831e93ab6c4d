source $::env(FLOW_TCL_DIR)/setup.tcl
source $::env(FLOW_TCL_DIR)/scan.tcl

# scan chains by location, after global placement
scan_stitch

# supply pins of the cells added since the floorplan
# port and timing buffers of global placement and the chains' port buffers
# come without supply connections; the grid's rules are in the database.
global_connect
