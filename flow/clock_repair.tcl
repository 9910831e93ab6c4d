source $::env(FLOW_TCL_DIR)/setup.tcl

# SRAM clock pins onto the register tree
# each SRAM clock pin joins the leaf net of the nearest register that the
# clock port reaches through buffers alone, never through a clock gate.
proc is_ungated_clock_net {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        if {[string match "*dbBTerm*" $driver]} {
            return [expr {[$driver getName] eq "clk"}]
        }
        set source [$driver getInst]
        if {![string match BUF* [[$source getMaster] getName]]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc nearest_leaf_net {pin} {
    set inst [$pin getInst]
    set box [$inst getBBox]
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        set x [$box xMin]
        set y [$box yMin]
    }
    set best ""
    set best_distance 0
    foreach candidate [[ord::get_db_block] getInsts] {
        set master [$candidate getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        set clock_pin [$candidate findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        set net [$clock_pin getNet]
        if {$net eq "NULL"} continue
        if {![is_ungated_clock_net $net]} continue
        lassign [$clock_pin getAvgXY] ok cx cy
        if {!$ok} continue
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

if {[info exists ::sram_clock_pins]} {
    foreach pin $::sram_clock_pins {
        set net [nearest_leaf_net $pin]
        if {$net eq ""} {
            utl::error FLW 930 "no clock leaf net for [[$pin getInst] getName]"
        }
        $pin connect $net
        puts "clock: [[$pin getInst] getName] on [$net getName]"
    }
}

# constraints with the built tree
# port delays count from the registers' mean clock arrival, which exists
# only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(SEABED_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -setup
report_clock_min_period

# setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
