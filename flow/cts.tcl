# clock tree from the repaired placement
# the stock step loads 3_place.odb, which is older than the timing repair.
# load_design reads nothing when a block is loaded already, so loading
# 3_6_place_repair_timing.odb first makes the stock step start from it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
source $::env(SCRIPTS_DIR)/cts.tcl
