# before global routing (PRE_GLOBAL_ROUTE_TCL)
# the stage's own repair (repair_design and repair_timing with global-route
# parasitics) runs only with GRT_REPAIR = 1. the placement and post-tree
# repairs already ran over every endpoint at both corners, and on about
# 100,000 cells a full pass here costs most of an hour; hold after routing
# is mended by the ECO stage (eco.tcl) on the routed database.
if {![info exists ::env(GRT_REPAIR)] || !$::env(GRT_REPAIR)} {
    set ::env(SKIP_INCREMENTAL_REPAIR) 1
    puts "global route: the stage's repair is skipped (GRT_REPAIR = 0)"
} elseif {[info exists ::env(GRT_TNS_END_PERCENT)]} {
    # setup repair on the worst GRT_TNS_END_PERCENT of the failing
    # endpoints only; hold repair is not limited by this setting
    set ::env(TNS_END_PERCENT) $::env(GRT_TNS_END_PERCENT)
    puts "global route: setup repair on the worst $::env(TNS_END_PERCENT)% of failing endpoints"
}
