# before global routing (PRE_GLOBAL_ROUTE_TCL)
# the stage's timing repair works on the worst GRT_TNS_END_PERCENT of the
# failing setup endpoints only: the placement and post-tree repairs already
# ran over every endpoint (TNS_END_PERCENT = 100), and a full pass with
# global-route parasitics on about 100,000 cells costs most of an hour.
# hold repair is not limited by this setting.
if {[info exists ::env(GRT_TNS_END_PERCENT)]} {
    set ::env(TNS_END_PERCENT) $::env(GRT_TNS_END_PERCENT)
    puts "global route: setup repair on the worst $::env(TNS_END_PERCENT)% of failing endpoints"
}
