# timing ECO round on a routed database
# make eco ECO_IN=6_final ECO_OUT=7_eco [ECO_SPEF_DIR=build/signoff/seabed_hz/parasitics]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_TCL_DIR)/setup.tcl
load_design $::env(ECO_IN).odb 6_final.sdc
set ::clock_tree_built 1
source $::env(SEABED_SDC)

# parasitics: sign-off's extraction per corner, else the global route estimate
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
} else {
    estimate_parasitics -global_routing
}

# cells that exist now stay where they are
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# reroute every net with a new, resized or moved pin
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
