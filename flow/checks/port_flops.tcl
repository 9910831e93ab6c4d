# port flops of the netlist in the database, found by structure
# a port flop is a register whose D is driven from an input port through
# combinational logic only, or which drives an output port through
# combinational logic only. The walk follows signal pins in the database;
# it stops at sequential cells (registers, latches, clock gates) and macros.
# needs the Liberty read, since the sequential flag of a master comes from it.

proc port_walk_is_stop {master} {
    return [expr {[$master isBlock] || [$master isSequential]}]
}

# registers reached forward from the input ports: {instance name} -> port
# skip_ports: input ports left out (clocks, and ports held by case analysis)
proc input_port_flops {block skip_ports} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        if {[$bterm getName] in $skip_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set pending [list $net]
        set seen [dict create [$net getName] 1]
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[port_walk_is_stop $master]} {
                    # only the data pin D makes a port flop; SI and SE do not
                    if {![$master isBlock] && [[$iterm getMTerm] getName] eq "D"} {
                        dict lappend found [$inst getName] [$bterm getName]
                    }
                    continue
                }
                foreach out [$inst getITerms] {
                    if {![$out isOutputSignal]} continue
                    set next [$out getNet]
                    if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
                    dict set seen [$next getName] 1
                    lappend pending $next
                }
            }
        }
    }
    return $found
}

# registers reached backward from the output ports: {instance name} -> port
proc output_port_flops {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set pending [list $net]
        set seen [dict create [$net getName] 1]
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[port_walk_is_stop $master]} {
                    if {![$master isBlock]} {
                        dict lappend found [$inst getName] [$bterm getName]
                    }
                    continue
                }
                foreach in [$inst getITerms] {
                    if {![$in isInputSignal]} continue
                    set next [$in getNet]
                    if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
                    dict set seen [$next getName] 1
                    lappend pending $next
                }
            }
        }
    }
    return $found
}
