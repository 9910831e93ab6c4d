# a damaged copy of a placed database, for the floorplan check's self-test:
# one data bank 10 um below the north core edge and q_valid on the west edge
source $::env(FLOW_TCL_DIR)/setup.tcl

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# macro off the north edge
set bank [lindex [instances_of_master fakeram_256x128] 0]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y - [dbu 10.0]}]
$bank setPlacementStatus FIRM
puts "damage: [$bank getName] moved 10 um south"

# quad pin on the west edge
set pin [$block findBTerm q_valid]
set core [$block getCoreArea]
set y [expr {[microns [$core yMin]] + 20.0}]
place_pin -pin_name q_valid -layer M4 -location [list 0 $y] \
    -pin_size {0.192 0.024} -force_to_die_boundary
puts "damage: q_valid moved to the west edge"

file mkdir [file dirname $::env(DAMAGED_DB)]
write_db $::env(DAMAGED_DB)
