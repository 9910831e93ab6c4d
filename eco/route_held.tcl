# one round of detailed routing of the nets that the ECO changed, with every
# other wire held as it is: a session of its own, started by
# eco/hz_disable.tcl once a round
# ECO_ROUTE_IN names the round's DEF and guides (.def, .guide),
# ECO_ROUTE_OUT what the round writes: the routed database (.odb), the DEF
# and guides of the next round, the nets with wires (_nets.txt) and the
# markers left (_markers.txt). ECO_ROUTE_ROUND counts from 1.
# on the first run the router, given the 241 changed nets, changed the
# wires of 77 more while it cleared its markers. In round 1 each other
# routed net is made special: its shapes are drawn as special wires, which
# the router keeps as obstacles and never rips up. The session reads the
# design from DEF: on the database itself, with the stored pin access of
# release 1.0, the router crashed while writing its own back (SIGSEGV in
# dbITerm::setAccessPoint).
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set in $::env(ECO_ROUTE_IN)
set out $::env(ECO_ROUTE_OUT)
set round $::env(ECO_ROUTE_ROUND)
read_def $in.def
read_guides $in.guide
set block [ord::get_db_block]

proc signal_net {net} {
    expr {[$net getSigType] in {SIGNAL CLOCK}}
}

# a net's wire as special wires, its guides taken out: the router reads
# them for special nets too and stops on DRT-0218
proc hold_wire {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "eco: a block via on [$net getName]"
                }
                set via_box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$box xMin] - [$via_box xMin]}] \
                    [expr {[$box yMin] - [$via_box yMin]}] COREWIRE
            } else {
                # the router takes a special shape's width from its even
                # side: one odd in both grows by 1 nm
                set x1 [$box xMax]
                if {([$box dx] % 2) && ([$box dy] % 2)} {
                    incr x1
                }
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] $x1 [$box yMax] \
                    COREWIRE
            }
        }
    }
    odb::dbWire_destroy $wire
    $net clearGuides
    $net setSpecial
}

# a held net that a marker names, or whose pin lost its access points
# (DRT-1231, as in the loop of flow/eco.tcl), is let go: its special wires
# are taken out and the next round routes it, in a session of its own, since
# this session's router has no access points on its pins
proc let_go {net why} {
    if {[$net isSpecial] && [signal_net $net]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        puts "eco: [$net getName] let go for routing ($why)"
        return 1
    }
    return 0
}

# the flow's layers and adjustments (floorplan FASTROUTE_TCL, then
# flow/global_route_pre.tcl), which the router takes too: with its default
# layers, attempt 2 took rst up to M8
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
if {$round == 1} {
    set held 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            hold_wire $net
            incr held
        }
    }
    puts "eco: round 1: $held nets held"
    set iterations 5
} else {
    # nets let go by the last round have no guides that join their pins:
    # they are routed globally; nets that have wires keep theirs
    global_route -allow_congestion -verbose
    set iterations 0
}
set unheld 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [signal_net $net]} {
        incr unheld
    }
}
puts "eco: round $round: $unheld nets to route"

# the first round stops after a few iterations: a new wire that cannot
# clear a held one stays a marker, and on the first try 8 shorts on M2
# stood from the 7th iteration on
set route_log $::env(LOG_DIR)/[file tail $out]_detailed_route.log
set report $out.drc.rpt
file delete $report
set options [list -output_drc $report -verbose 1]
if {$iterations} {
    lappend options -droute_end_iter $iterations
}
set let_go 0
if {[catch {tee -file $route_log [list detailed_route {*}$options]} message]} {
    set channel [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {![llength $pins]} {
        error "eco: detailed_route: $message"
    }
    foreach {- pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            incr let_go [let_go [$iterm getNet] "DRT-1231 on $pin"]
        }
    }
    if {!$let_go} {
        error "eco: detailed_route stopped on DRT-1231 with no held net to let go: $message"
    }
    set markers -1
} else {
    if {![file exists $report]} {
        error "eco: detailed_route wrote no report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set markers [regexp -all {violation type:} $text]
    foreach {- sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
        foreach source $sources {
            if {[string match net:* $source]} {
                set net [$block findNet [string range $source 4 end]]
                if {$net ne "NULL"} {
                    incr let_go [let_go $net "marker in round $round"]
                }
            }
        }
    }
}
puts "eco: round $round ends with $markers markers, $let_go held nets let go"

# the nets with wires, which go back to the ECO's database; a block via
# would need its definition copied too, so none may appear
set routed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::new_dbWireDecoder]
    $decoder begin [$net getWire]
    for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
        if {$opcode == $odb::dbWireDecoder_VIA} {
            error "eco: a block via on [$net getName]"
        }
    }
    lappend routed [$net getName]
}
set channel [open ${out}_nets.txt w]
puts $channel [join $routed \n]
close $channel
set channel [open ${out}_markers.txt w]
puts $channel "$markers $let_go"
close $channel
write_db $out.odb
write_def $out.def
write_guides $out.guide
