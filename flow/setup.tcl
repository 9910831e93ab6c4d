# procedures shared by the flow's hooks; hooks are sourced inside ORFS
# procedures, so everything shared lives in the global namespace

proc dbu {microns} {
    set block [ord::get_db_block]
    return [expr {round($microns * [$block getDbUnitsPerMicron])}]
}

proc microns {dbu_value} {
    set block [ord::get_db_block]
    return [expr {double($dbu_value) / [$block getDbUnitsPerMicron]}]
}

# round to a grid, in microns
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_nearest {value step} {
    return [expr {round($value / $step) * $step}]
}

# instances whose master matches a pattern, in name order
proc instances_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
    return [string compare -nocase [$a getName] [$b getName]]
}

# block ports whose name starts with a prefix
proc ports_with_prefix {prefix} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match "${prefix}*" [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}

# bus name and bit of a port name such as q_depth[17]
proc port_bus {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
        return [list $bus $bit]
    }
    return [list $name 0]
}

# the ports of the listed buses, bus by bus in list order and bit 0 first
proc ports_in_order {buses} {
    set ordered {}
    foreach bus $buses {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            lassign [port_bus [$bterm getName]] name bit
            if {$name eq $bus} {
                lappend bits [list $bit $bterm]
            }
        }
        if {![llength $bits]} {
            utl::warn FLW 901 "pin order names $bus, which is no port"
        }
        foreach pair [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $pair 1]
        }
    }
    return $ordered
}

# driver instance terminal of a net, or the block port that drives it
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc is_tie_cell {inst} {
    return [string match TIE* [[$inst getMaster] getName]]
}

# delete tie cells whose output drives nothing
proc remove_idle_ties {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_tie_cell $inst]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set used 1
            } else {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}
