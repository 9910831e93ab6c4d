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

# M2 and M3 resources held back from global routing
# run first_full_pass used the platform's 0.25 on every layer; global routing
# then filled 45% of M2 and 41% of M3, and detailed routing's first pass
# left 46,858 violations, 62% of them on M2 (the pin layer). Holding back
# more of M2 and M3 moves wires up to M4 to M6, which stayed under 40%.
# not yet run: the next run judges it at global route.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
puts "global route: layer adjustment M2 0.5, M3 0.4"
