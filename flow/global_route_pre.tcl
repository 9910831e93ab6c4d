# before global routing (PRE_GLOBAL_ROUTE_TCL)
# the stage's own repair (repair_design, then repair_timing, with global-route
# parasitics) runs with GRT_REPAIR = 1. Run second_full_pass had it off, and
# its routed database broke the 320 ps slew limit on 574 pins of 121 nets,
# none of them over it at placement. Most are buffered broadcast nets into
# u_merge/u_xbuf, whose drivers sit 60 to 100 um from their 13 to 16 loads.
# Routed through the congested crossbar, six of them measured 1.7 to 5.1
# times their half perimeter, and ret_data[117] carried 87.6 fF of wire
# against 23.8 fF estimated at placement. Global-route parasitics of the
# same netlist already show 475 of the 574 pins, so the repair belongs here,
# ahead of detailed routing. The ECO stage (eco.tcl) mends what extraction
# adds.
if {![info exists ::env(GRT_REPAIR)] || !$::env(GRT_REPAIR)} {
    set ::env(SKIP_INCREMENTAL_REPAIR) 1
    puts "global route: the stage's repair is skipped (GRT_REPAIR = 0)"
} else {
    # margins in percent for what detailed routing adds to these estimates
    set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
    set ::env(CAP_MARGIN) $::env(GRT_CAP_MARGIN)
    puts "global route: repair with slew margin $::env(SLEW_MARGIN)%, capacitance margin $::env(CAP_MARGIN)%"
    if {[info exists ::env(GRT_TNS_END_PERCENT)]} {
        # setup repair on the worst GRT_TNS_END_PERCENT of the failing
        # endpoints only; hold repair is not limited by this setting
        set ::env(TNS_END_PERCENT) $::env(GRT_TNS_END_PERCENT)
        puts "global route: setup repair on the worst $::env(TNS_END_PERCENT)% of failing endpoints"
    }
}

# M2 and M3 resources held back from global routing
# run first_full_pass used the platform's 0.25 on every layer; global routing
# then filled 45% of M2 and 41% of M3, and detailed routing's first pass
# left 46,858 violations, 62% of them on M2 (the pin layer). Holding back
# more of M2 and M3 moves wires up to M4 to M6. In run second_full_pass
# global routing ended without overflow, with M2 at 52.7% and M3 at 50.2%
# of the derated resources.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
puts "global route: layer adjustment M2 0.5, M3 0.4"

# bounded repair (GRT_SETUP_ITERATIONS)
# on run rev5's tree the stage's repair reached -596.3 ps in 100 iterations
# and held that figure for 1,170 more before it was stopped
if {[info exists ::env(GRT_SETUP_ITERATIONS)] && [info commands stock_repair_timing_helper] eq ""} {
    rename repair_timing_helper stock_repair_timing_helper
    proc repair_timing_helper {args} {
        stock_repair_timing_helper -max_iterations $::env(GRT_SETUP_ITERATIONS) {*}$args
    }
    puts "global route: repair of at most $::env(GRT_SETUP_ITERATIONS) iterations"
}
