source $::env(FLOW_TCL_DIR)/setup.tcl
source $::env(FLOW_TCL_DIR)/port_flops.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_wire_rc -clock -layer M5

# clock.tcl ran in this session: its procedures, leaf drivers and port
# buffers are at hand
foreach inst $::clock_root_buffers {
    $inst setPlacementStatus PLACED
}

proc is_buffer_or_inverter {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# tree levels
# cells of each level below each clock port, by master, and the clock
# pins at each depth; a clock pin's depth is the number of cells between it
# and its port. the tree builder's dummy loads drive nothing and are
# counted apart.
proc report_clock_levels {} {
    dict for {clock root} [clock_roots] {
        set nets [list [lindex $root 1]]
        set level 0
        set depths {}
        set dummies 0
        while {[llength $nets]} {
            incr level
            set next {}
            set masters {}
            foreach net $nets {
                foreach iterm [net_loads $net] {
                    set inst [$iterm getInst]
                    set output ""
                    foreach candidate [$inst getITerms] {
                        if {[$candidate isOutputSignal]} {
                            set output $candidate
                        }
                    }
                    set is_tree [expr {![[$inst getMaster] isBlock] &&
                        ([dict exists $::clock_gate_insts $inst] || [is_buffer_or_inverter $inst])}]
                    if {!$is_tree || $output eq ""} {
                        dict incr depths [expr {$level - 1}]
                        continue
                    }
                    if {[$output getNet] eq "NULL"} {
                        incr dummies
                        continue
                    }
                    dict incr masters [[$inst getMaster] getName]
                    lappend next [$output getNet]
                }
            }
            if {[dict size $masters]} {
                set text {}
                dict for {name count} [lsort -stride 2 -index 0 $masters] {
                    lappend text "$count $name"
                }
                puts "clock levels: $clock level $level: [join $text {, }]"
            }
            set nets $next
        }
        dict for {depth count} [lsort -stride 2 -integer -index 0 $depths] {
            puts "clock levels: $clock clock pins at depth $depth: $count"
        }
        puts "clock levels: $clock dummy loads: $dummies"
    }
}

# clock-pin slew
# sign-off holds the slew at register clock pins to 60 ps at TT; a leaf
# driver whose pins see more than CLOCK_LEAF_SLEW ps at the slow corner
# (placement estimate) takes the next size of its list.
proc size_for_slew {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set raised 0
    foreach driver $::clock_leaf_drivers {
        set name [[$driver getMaster] getName]
        set sizes [expr {[string match ICG* $name] ? $::env(CLOCK_GATE_SIZES) : $::env(CLOCK_LEAF_SIZES)}]
        set index [lsearch -exact $sizes $name]
        if {$index < 0 || $index == [llength $sizes] - 1} continue
        set worst 0.0
        foreach iterm [$driver getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [net_loads [$iterm getNet]] {
                set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$worst <= $::env(CLOCK_LEAF_SLEW)} continue
        $driver swapMaster [find_master [lindex $sizes [expr {$index + 1}]]]
        incr raised
    }
    puts "clock: $raised leaf drivers sized up for clock-pin slew"
}

size_for_slew
report_clock_levels

# SRAM clock arrival against the registers' mean arrival, in ps
# uses the clock_arrival procedures that the SDC sources
proc report_sram_clock_latency {} {
    lassign [::clock_arrival::measure clk] name pins means
    dict for {corner mean} $means {
        puts [format "clock latency: %s registers of clk, mean %.1f ps (%d clock pins)" \
            $corner [expr {$mean * 1e12}] [dict size $pins]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [sta::find_pin "[$inst getName]/clk"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set vertex [lindex [$pin vertices] 0]
        set arrivals [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $arrivals clk]} {
            puts "clock latency: [$inst getName] has no clk arrival"
            continue
        }
        dict for {corner time} [dict get $arrivals clk] {
            set mean [dict get $means $corner]
            puts [format "clock latency: %s %s %.1f ps, %+.1f ps from the register mean" \
                $corner [$inst getName] [expr {$time * 1e12}] [expr {($time - $mean) * 1e12}]]
        }
    }
}

# port flops near the mean arrival (port_flops.tcl)
# done before the SDC is read again: the SDC's port delays take a
# reference register near the mean, which OpenSTA cannot change later.
if {![info exists ::env(PORT_FLOP_BALANCE)] || $::env(PORT_FLOP_BALANCE)} {
    # leaf-net balancing (LEAF_NET_BALANCE = 1) moved the leaf nets from
    # -39 to +116 ps to -25 to +109 ps about the mean on the first full
    # pass, with 253 buffers in 12 rounds (8 min); it is off by default
    if {[info exists ::env(LEAF_NET_BALANCE)] && $::env(LEAF_NET_BALANCE)} {
        balance_leaf_nets
    }
    balance_port_flops
}

# scan chains by clock leaf net (scan_restitch.tcl), after the port-flop
# step has made its leaf nets; SCAN_RESTITCH = 0 keeps the chains of global
# placement. on the first full pass's tree this cut the failing hold
# endpoints from 4,590 to 1,620 and the hold TNS from -93.1 to -41.3 ns
# (placement parasitics, both corners)
if {![info exists ::env(SCAN_RESTITCH)] || $::env(SCAN_RESTITCH)} {
    source $::env(FLOW_TCL_DIR)/scan_restitch.tcl
    scan_restitch
}

# constraints with the built tree
# port delays count from the registers' mean clock arrival, which exists
# only now, so the SDC is read again before timing repair.
source $::env(SEABED_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_skew -setup -corner $corner
    report_clock_skew -hold -corner $corner
}
report_clock_min_period
report_sram_clock_latency

# setup and hold repair at both corners; a trial of the tree alone sets
# POST_CTS_REPAIR = 0
if {[info exists ::env(POST_CTS_REPAIR)] && !$::env(POST_CTS_REPAIR)} {
    puts "clock: repair skipped (POST_CTS_REPAIR = 0)"
    # the port-flop buffers still need legal places
    detailed_placement
    check_placement -verbose
    return
}
# setup repair after the tree, bounded by CTS_SETUP_ITERATIONS
# on the tree of run rev7 it sized the gate enables from -166.7 ps to below
# the register inputs within ten iterations, then held -100 ps for 4,560
# more while the TNS halved, so a bound keeps the stage to minutes.
# CTS_SETUP_REPAIR = 0 leaves setup to the later stages.
if {![info exists ::env(CTS_SETUP_REPAIR)] || $::env(CTS_SETUP_REPAIR)} {
    puts "clock: setup repair, at most $::env(CTS_SETUP_ITERATIONS) iterations"
    repair_timing_helper -setup -max_iterations $::env(CTS_SETUP_ITERATIONS)
}

# hold at both corners; HOLD_MAX_ITERATIONS bounds its run time, since
# most hold misses are scan links
set limit {}
if {[info exists ::env(HOLD_MAX_ITERATIONS)]} {
    set limit [list -max_iterations $::env(HOLD_MAX_ITERATIONS)]
}
puts "clock: hold repair $limit"
repair_timing_helper -hold {*}$limit
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
