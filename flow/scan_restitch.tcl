# scan chains again after the clock tree, by clock leaf net
# the stitch after global placement (scan.tcl) orders each chain by location
# alone, so that neighbouring flops of a chain often hang on different leaf
# nets of the tree. a scan link between two leaf nets fails hold wherever the
# capturing flop's clock arrives later than the launching flop's by more than
# the clock-to-output delay (run first_full_pass: 7,499 failing hold
# endpoints after the tree, most of them scan links). here every leaf net's
# flops follow one another in one chain, so only the links between two leaf
# nets remain exposed to the tree's skew.
# the chains keep their ports, their port buffers and their clock: chains 0
# to 14 on clk, south to north, and chain 15 on pclk (scan.tcl).

source $::env(FLOW_TCL_DIR)/scan.tcl

proc is_buffer_cell {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# the scan input pins among a net's loads
proc scan_input_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
            lappend found $iterm
        }
    }
    return $found
}

# the net that feeds the chain's first scan input: from the scan_in port
# through the port buffer and any buffers that repair added
proc chain_head_net {index} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} break
        if {[llength [scan_input_loads $net]]} {
            return $net
        }
        set loads [$net getITerms]
        if {[llength $loads] != 1 || ![is_buffer_cell [[lindex $loads 0] getInst]]} break
        set net [[[lindex $loads 0] getInst] findITerm Y]
        set net [$net getNet]
    }
    utl::error FLW 940 "scan_in\[$index\] reaches no scan input through buffers"
}

# the buffer input that takes the chain's last flop output: from the
# scan_out port back through buffers to the net that a scan flop drives
proc chain_tail_input {index} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} break
        set driver [net_driver $net]
        if {$driver eq "" || [string match "*dbBTerm*" $driver]} break
        set inst [$driver getInst]
        if {![is_buffer_cell $inst]} break
        set input [$inst findITerm A]
        set upstream [$input getNet]
        if {$upstream eq "NULL"} break
        set source [net_driver $upstream]
        if {$source ne "" && ![string match "*dbBTerm*" $source] && [is_scan_flop [$source getInst]]} {
            return $input
        }
        set net $upstream
    }
    utl::error FLW 941 "scan_out\[$index\] is driven by no scan flop through buffers"
}

# flops grouped by the net on their clock pin: {net_name {inst ...}}
proc leaf_groups {flops} {
    set groups {}
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        dict lappend groups [$net getName] $inst
    }
    return $groups
}

# mean location of a group's flops
proc group_centroid {flops} {
    set sx 0
    set sy 0
    foreach inst $flops {
        lassign [instance_center $inst] x y
        incr sx $x
        incr sy $y
    }
    set count [llength $flops]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# split groups into chains of equal flop count (within one), south to north
# by group centroid. a group that straddles the end of a chain is cut there,
# south part first: an even share keeps every chain under 900 flops, and
# the cut adds no link between clock nets. a point is {name x y flops}
proc groups_to_chains {groups count} {
    set points {}
    set total 0
    dict for {name flops} $groups {
        lassign [group_centroid $flops] x y
        lappend points [list $name $x $y $flops]
        incr total [llength $flops]
    }
    set points [lsort -integer -index 2 $points]
    set chains {}
    set chain {}
    set room [expr {$total / $count + (0 < $total % $count)}]
    foreach point $points {
        lassign $point name x y flops
        set members {}
        foreach inst $flops {
            lassign [instance_center $inst] fx fy
            lappend members [list $inst $fy]
        }
        set flops {}
        foreach member [lsort -integer -index 1 $members] {
            lappend flops [lindex $member 0]
        }
        set part 0
        while {[llength $flops] > $room} {
            if {$room > 0} {
                set cut [lrange $flops 0 [expr {$room - 1}]]
                lappend chain [list $name/$part {*}[group_centroid $cut] $cut]
                set flops [lrange $flops $room end]
                incr part
            }
            lappend chains $chain
            set chain {}
            set index [llength $chains]
            set room [expr {$total / $count + ($index < $total % $count)}]
        }
        lappend chain [list $name/$part {*}[group_centroid $flops] $flops]
        incr room -[llength $flops]
    }
    lappend chains $chain
    while {[llength $chains] < $count} {
        lappend chains {}
    }
    return $chains
}

# order a chain's groups as chain_order orders flops: east along the north
# half and back west along the south half; each group's flops run in the
# same direction as the chain there
proc chain_flops_by_group {points} {
    set points [lsort -integer -index 2 $points]
    set half [expr {[llength $points] / 2}]
    set south [lsort -integer -decreasing -index 1 [lrange $points 0 [expr {$half - 1}]]]
    set north [lsort -integer -index 1 [lrange $points $half end]]
    set ordered {}
    foreach {part direction} [list $north -increasing $south -decreasing] {
        foreach point $part {
            set members {}
            foreach inst [lindex $point 3] {
                lassign [instance_center $inst] x y
                lappend members [list $inst $x]
            }
            foreach member [lsort -integer $direction -index 1 $members] {
                lappend ordered [lindex $member 0]
            }
        }
    }
    return $ordered
}

# remove buffers left driving nothing, from a net upstream, and the net
proc remove_idle_buffers {net} {
    set removed 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} break
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} break
        set driver [net_driver $net]
        if {$driver eq "" || [string match "*dbBTerm*" $driver]} break
        set inst [$driver getInst]
        if {![is_buffer_cell $inst]} break
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
    }
    return $removed
}

# connect one chain's flops in order between its head net and tail input
proc restitch_chain {index flops previous tail} {
    set block [ord::get_db_block]
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }
    $tail disconnect
    $tail connect $previous
}

# links whose two flops hang on different clock nets
proc chain_leaf_changes {flops} {
    set changes 0
    set last ""
    foreach inst $flops {
        set net [[[$inst findITerm CLK] getNet] getName]
        if {$last ne "" && $net ne $last} {
            incr changes
        }
        set last $net
    }
    return $changes
}

proc scan_restitch {} {
    lassign [scan_flops_by_clock] clk_flops pclk_flops

    # the old scan input nets, and every chain's ends, before any change:
    # a flop that moves to another chain takes its old chain's head with it
    set ends {}
    for {set index 0} {$index <= $::scan_pclk_chain} {incr index} {
        lappend ends [list [chain_head_net $index] [chain_tail_input $index]]
    }
    set old_nets {}
    foreach inst [concat $clk_flops $pclk_flops] {
        set net [[$inst findITerm SI] getNet]
        if {$net ne "NULL"} {
            dict set old_nets [$net getName] $net
        }
    }

    set chains {}
    set groups [leaf_groups $clk_flops]
    foreach points [groups_to_chains $groups $::scan_clk_chains] {
        lappend chains [list clk [chain_flops_by_group $points]]
    }
    set groups [leaf_groups $pclk_flops]
    lappend chains [list pclk [chain_flops_by_group [lindex [groups_to_chains $groups 1] 0]]]

    set index 0
    set longest 0
    set changes 0
    foreach chain $chains {
        lassign $chain root flops
        set flops [end_off_first_sync_stage $flops $root]
        lassign [lindex $ends $index] head tail
        restitch_chain $index $flops $head $tail
        set longest [expr {max($longest, [llength $flops])}]
        set chain_changes [chain_leaf_changes $flops]
        incr changes $chain_changes
        puts "scan restitch: chain $index ($root) [llength $flops] flops, $chain_changes links between clock nets"
        incr index
    }
    if {$longest > 900} {
        utl::error FLW 943 "scan restitch: a chain of $longest flops exceeds 900"
    }

    # buffers that repair put on old scan links and that now drive nothing
    set removed 0
    dict for {name net} $old_nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        incr removed [remove_idle_buffers $net]
    }
    puts "scan restitch: [llength $clk_flops] clk and [llength $pclk_flops] pclk flops in $index chains, $changes links between clock nets, $removed idle buffers removed"
}
