# useful skew by flavour, a stage after the ECO round (7_eco into 8_eco)
# a register endpoint that still misses setup takes its clock later: the
# leaf driver of its clock pin, a clock gate or buffer, goes one flavour
# slower (SL to L, L to R). The flavour keeps the footprint, so no wire
# changes and the stage routes nothing. A swap stays only if the endpoint
# gains, the leaf's registers keep ECO_SKEW_HOLD ps of hold at their data
# and scan pins (or what they had, if less), and the paths they launch
# keep their setup. On run rev12's 7_eco the one endpoint left at -3.5 ps
# (u_merge/w_pass[0]) had its capturing leaf 50.5 ps ahead of its
# launching leaf, with 16.3 ps of hold and 629.6 ps of setup at the leaf's
# registers.
source $::env(FLOW_TCL_DIR)/eco_load.tcl
eco_figures before

# the leaf driver of a register, and the registers of its leaf
proc leaf_driver {register} {
    set clock [$register findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return ""
    }
    foreach iterm [[$clock getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# worst hold slack at the data and scan pins of a leaf's registers, and
# worst setup slack at their outputs
proc leaf_slacks {driver} {
    set hold 1e9
    set setup 1e9
    foreach iterm [$driver getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
            if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
            set register [string map {\\ {}} [[$sink getInst] getName]]
            foreach name {D SI SE} {
                set pin [get_pins -quiet $register/$name]
                if {$pin ne ""} {
                    set hold [expr {min($hold, [get_property $pin slack_min])}]
                }
            }
            foreach name {Q QN} {
                set pin [get_pins -quiet $register/$name]
                if {$pin ne ""} {
                    set setup [expr {min($setup, [get_property $pin slack_max])}]
                }
            }
        }
    }
    return [list $hold $setup]
}

# data paths first: the cells of a path that misses setup, from its
# endpoint back to the launching register's clock pin, go one flavour
# faster, as in the ECO round but with no margin. On run rev13 the round's
# reroute had to lay every net again, and its database missed setup by
# 58.1 ps on 10 endpoints. A pass whose swaps cost hold at FF below
# ECO_SKEW_HOLD is taken back, and the stage goes on to useful skew.
set data_swaps 0
for {set pass 1} {$pass <= $::env(ECO_SKEW_DATA_PASSES)} {incr pass} {
    set hold_before [sta::worst_slack -min -corner fast]
    set cells {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 \
                     -endpoint_path_count 1 -slack_max 0] {
        foreach pin [[$end path] pins] {
            set db_pin [sta::sta_to_db_pin $pin]
            if {$db_pin eq "NULL"} continue
            if {[[$db_pin getMTerm] getName] eq "CLK" || [[[$db_pin getInst] getMaster] isBlock]} break
            if {[[$db_pin getMTerm] getIoType] ne "OUTPUT" && $pin ne [lindex [[$end path] pins] 0]} continue
            set inst [$db_pin getInst]
            dict set cells [$inst getName] [[$inst getMaster] getName]
        }
    }
    set swaps {}
    dict for {name master} $cells {
        set next [flavour_step $master faster]
        if {$next ne ""} {
            replace_cell $name $next
            lappend swaps $name $master
        }
    }
    set hold_after [sta::worst_slack -min -corner fast]
    if {$hold_after < min($::env(ECO_SKEW_HOLD), $hold_before)} {
        foreach {name master} $swaps {
            replace_cell $name $master
        }
        puts [format "eco_skew: data pass %d taken back, hold at FF %.1f to %.1f ps" $pass $hold_before $hold_after]
        break
    }
    incr data_swaps [expr {[llength $swaps] / 2}]
    puts [format "eco_skew: data pass %d, %d cells one flavour faster, worst setup %.1f ps, hold at FF %.1f ps" \
        $pass [expr {[llength $swaps] / 2}] [sta::worst_slack -max -corner slow] $hold_after]
    if {![llength $swaps]} break
}
puts "eco_skew: $data_swaps data path cells one flavour faster in all"

# a driver of a pin over the slew limit goes one flavour faster, which
# keeps its footprint and wires; the ECO round sizes them, which this stage
# cannot
proc slew_violators {} {
    tee -quiet -variable text {report_check_types -max_slew -violators}
    set pins {}
    foreach {- name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        lappend pins $name
    }
    return [lsort -unique $pins]
}
for {set pass 1} {$pass <= 2} {incr pass} {
    set drivers {}
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                dict set drivers [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
            }
        }
    }
    set changed 0
    dict for {name master} $drivers {
        set next [flavour_step $master faster]
        if {$next ne ""} {
            replace_cell $name $next
            incr changed
        }
    }
    puts [format "eco_skew: slew pass %d, %d drivers of pins over the limit, %d one flavour faster, %d pins over" \
        $pass [dict size $drivers] $changed [sta::max_slew_violation_count]]
    if {!$changed} break
}

set swapped 0
for {set pass 1} {$pass <= $::env(ECO_SKEW_PASSES)} {incr pass} {
    set changed 0
    set tried {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 \
                     -endpoint_path_count 1 -slack_max 0] {
        # the path's pins run from its endpoint back to the clock source
        set pins [[$end path] pins]
        set endpoint [lindex $pins 0]
        set db_pin [sta::sta_to_db_pin $endpoint]
        if {$db_pin eq "NULL"} continue
        set driver [leaf_driver [$db_pin getInst]]
        if {$driver eq "" || [dict exists $tried [$driver getName]]} continue
        dict set tried [$driver getName] 1
        # a leaf that also clocks the launching register gains nothing
        set launching 0
        foreach pin $pins {
            set other [sta::sta_to_db_pin $pin]
            if {$other ne "NULL" && [$other getInst] eq $driver} {
                set launching 1
            }
        }
        set master [[$driver getMaster] getName]
        set next [flavour_step $master slower]
        if {$launching || $next eq ""} continue
        # get_property gives ps; a path end's own slack is in seconds
        set before [get_property $endpoint slack_max]
        lassign [leaf_slacks $driver] hold_before setup_before
        replace_cell [$driver getName] $next
        set after [get_property $endpoint slack_max]
        lassign [leaf_slacks $driver] hold_after setup_after
        set hold_bar [expr {min($::env(ECO_SKEW_HOLD), $hold_before)}]
        set setup_bar [expr {min(0.0, $setup_before)}]
        if {$after > $before && $hold_after >= $hold_bar && $setup_after >= $setup_bar} {
            puts [format "eco_skew: %s %s to %s, endpoint %s %.1f to %.1f ps, leaf hold %.1f to %.1f ps, leaf setup out %.1f to %.1f ps" \
                [$driver getName] $master $next [get_full_name $endpoint] $before $after \
                $hold_before $hold_after $setup_before $setup_after]
            incr changed
        } else {
            replace_cell [$driver getName] $master
        }
    }
    incr swapped $changed
    puts "eco_skew: pass $pass, $changed leaf drivers one flavour slower"
    if {!$changed} break
}
puts "eco_skew: $swapped leaf drivers one flavour slower in all"
# the worst slack that the session keeps up to date read -797.6 ps after
# the swap of a clock gate on rev12, where a new session on the written
# database read +0.6 ps with no failing endpoint: time it all again first
sta::find_timing -full_update
eco_figures after

eco_write $stem
