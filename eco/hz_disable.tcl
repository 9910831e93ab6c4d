source $::env(FLOW_TCL_DIR)/eco_load.tcl

eco_figures before

# odb keeps the brackets of a name escaped, but those of a port's net plain
proc db_name {name} {
    string map [list {[} {\[} {]} {\]}] $name
}
proc find_instance {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# pins and cells of every net, to find the nets the patch touches
proc net_signature {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getOrigin] [$inst getOrient]
    }]
}
set signatures {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [net_signature $net]
    }
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}

# fill, taken out until the new cells are placed
set fills {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
}
remove_fillers

global_route -start_incremental

# the patch (eco/patch.py)
source $::env(ECO_PATCH)
set db [ord::get_db]
foreach row $eco_nets {
    odb::dbNet_create $block [db_name [lindex $row 0]]
}
set added {}
foreach row $eco_cells {
    lassign $row name master
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    lappend added [odb::dbInst_create $block $cell [db_name $name]]
}
foreach row $eco_disconnect {
    lassign $row name pin
    [[find_instance $name] findITerm $pin] disconnect
}
foreach row $eco_connect {
    lassign $row name pin net
    set iterm [[find_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $name"
    }
    $iterm connect [find_net $net]
}

# dead gates of the old cones, and the nets that they leave empty
set emptied {}
set freed {}
foreach row $eco_dead {
    set inst [find_instance [lindex $row 0]]
    set box [$inst getBBox]
    dict lappend freed [$box yMin] [list [$box xMin] [$box xMax]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend emptied [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}
set removed_nets 0
foreach net [lsort -unique $emptied] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "eco: [llength $added] cells added, [llength $eco_dead] dead cells and $removed_nets nets removed"
global_connect

# placement of the new cells
# with the fill out, legalization sees every free site. Fill goes back
# afterwards, with its name and place, wherever no new cell landed, and the
# gaps left get new fill. A new register goes beside its anchor, on the
# anchor's clock leaf, and a verdict gate beside the old driver of its net.
# Each other cell goes to the mean place of the placed cells on its nets, in
# passes that place a cell once a neighbour is placed. Legalization moves
# new cells only.
foreach row $eco_anchors {
    lassign $row name anchor
    set inst [find_instance $name]
    lassign [[find_instance $anchor] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set unplaced {}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend unplaced $inst
    }
}
for {set pass 0} {$pass < 10 && [llength $unplaced]} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} {
            lappend waiting $inst
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    error "eco: [llength $unplaced] new cells without a placed neighbour"
}

# electrical repair of the new nets
# the synthesis sized the copied cones without wires: on the first run an
# INVx1 drove in_hz_disable from hz_in to hz_sum, about 100 um, and 9 pins
# saw 443 to 453 ps of slew against 320. Every start cell and net is held
# as it is, so only new cells are sized and only new nets buffered, with
# the new nets estimated from placement.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && [dict exists $signatures [$net getName]]
        && [dict get $signatures [$net getName]] eq [net_signature $net]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend added $inst
    }
}
puts "eco: [llength $added] cells new after the repair of the new nets"

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# fill back
set taken {}
foreach inst $added {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_removed {}
foreach fill $fills {
    lassign $fill name master x y orient status
    set cell [$db findMaster $master]
    set overlap 0
    if {[dict exists $taken $y]} {
        set right [expr {$x + [$cell getWidth]}]
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set overlap 1
                break
            }
        }
    }
    if {$overlap} {
        lappend fill_removed $name
        dict lappend freed $y [list $x [expr {$x + [$cell getWidth]}]]
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
puts "eco: [llength $fill_removed] of [llength $fills] fill cells removed under the new cells"

# new fill in what the removed cells leave free
# filler_placement would fill the whole die again, since it takes no fill
# cell for an obstacle. The gaps lie within the spans of the removed fill
# and dead gates, less the new cells, and are filled widest cell first.
set fill_masters {}
foreach name $::env(FILL_CELLS) {
    set cell [$db findMaster $name]
    if {$cell ne "NULL"} {
        lappend fill_masters [list [$cell getWidth] $cell]
    }
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set fill_added 0
dict for {y spans} $freed {
    set spans [lsort -integer -index 0 $spans]
    set merged {}
    foreach span $spans {
        lassign $span x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
        } else {
            lappend merged $span
        }
    }
    set occupied [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    foreach span $merged {
        lassign $span x0 x1
        set gaps {}
        set cursor $x0
        foreach cell_span $occupied {
            lassign $cell_span c0 c1
            if {$c1 <= $cursor || $c0 >= $x1} continue
            if {$c0 > $cursor} {
                lappend gaps [list $cursor $c0]
            }
            set cursor [expr {max($cursor, $c1)}]
        }
        if {$cursor < $x1} {
            lappend gaps [list $cursor $x1]
        }
        foreach gap $gaps {
            lassign $gap left right
            while {$left < $right} {
                set placed 0
                foreach master $fill_masters {
                    lassign $master width cell
                    if {$left + $width > $right} continue
                    set inst [odb::dbInst_create $block $cell ECO_FILL_$fill_added]
                    $inst setOrient [dict get $row_orient $y]
                    $inst setLocation $left $y
                    $inst setPlacementStatus PLACED
                    incr fill_added
                    incr left $width
                    set placed 1
                    break
                }
                if {!$placed} {
                    error "eco: a gap of [expr {$right - $left}] dbu at $left $y takes no fill cell"
                }
            }
        }
    }
}
puts "eco: $fill_added fill cells added"
check_placement
global_connect

set report [open $::env(REPORTS_DIR)/${stem}_cells.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
}
foreach row $eco_dead {
    puts $report "removed [lindex $row 0]"
}
foreach name $fill_removed {
    puts $report "fill_removed $name"
}
close $report

# timing before routing; the new and changed nets have no parasitics yet
eco_figures "after placement"

# reroute every net whose pins, cells or cell places changed
set reroute {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        lappend reroute $net
    }
}

# and every net whose wire lies on a new cell
# the routing holds every other wire as a fixed obstacle, and the router
# reports no conflict between two fixed shapes: on attempt 2 sign-off's LVS
# found 10 shorts between held wires and the pins and obstructions of the
# new cells (11 nets, on M1 and M2 over the new registers). A wire whose
# shape overlaps a new cell's pin or obstruction, grown by its layer's
# spacing, is routed again with the changed nets.
proc cell_shapes {cells} {
    set bins {}
    foreach inst $cells {
        set master [$inst getMaster]
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        lassign [$inst getOrigin] x_origin y_origin
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            error "eco: orientation $orient of [$inst getName]"
        }
        set x_sign [expr {$orient in {MY R180} ? -1 : 1}]
        set y_sign [expr {$orient in {MX R180} ? -1 : 1}]
        foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set xa [expr {$x_origin + $x_sign * [$box xMin]}]
            set xb [expr {$x_origin + $x_sign * [$box xMax]}]
            set ya [expr {$y_origin + $y_sign * [$box yMin]}]
            set yb [expr {$y_origin + $y_sign * [$box yMax]}]
            set grow [$layer getSpacing]
            set entry [list [$layer getName] [expr {min($xa, $xb) - $grow}] [expr {min($ya, $yb) - $grow}] \
                [expr {max($xa, $xb) + $grow}] [expr {max($ya, $yb) + $grow}]]
            lassign $entry - x0 y0 x1 y1
            # bins of 1 um
            for {set bin_x [expr {$x0 / 1000}]} {$bin_x <= $x1 / 1000} {incr bin_x} {
                for {set bin_y [expr {$y0 / 1000}]} {$bin_y <= $y1 / 1000} {incr bin_y} {
                    dict lappend bins $bin_x,$bin_y $entry
                }
            }
        }
    }
    return $bins
}
proc on_cell {bins layer x0 y0 x1 y1} {
    for {set bin_x [expr {$x0 / 1000}]} {$bin_x <= $x1 / 1000} {incr bin_x} {
        for {set bin_y [expr {$y0 / 1000}]} {$bin_y <= $y1 / 1000} {incr bin_y} {
            if {![dict exists $bins $bin_x,$bin_y]} continue
            foreach entry [dict get $bins $bin_x,$bin_y] {
                lassign $entry cell_layer a0 b0 a1 b1
                if {$cell_layer eq $layer && $a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
                    return 1
                }
            }
        }
    }
    return 0
}
proc wire_on_cells {net bins} {
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set via_box [$via getBBox]
                set dx [expr {[$box xMin] - [$via_box xMin]}]
                set dy [expr {[$box yMin] - [$via_box yMin]}]
                foreach part [$via getBoxes] {
                    if {[on_cell $bins [[$part getTechLayer] getName] [expr {[$part xMin] + $dx}] \
                            [expr {[$part yMin] + $dy}] [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]} {
                        return 1
                    }
                }
            } elseif {[on_cell $bins [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
                    [$box yMax]]} {
                return 1
            }
        }
    }
    return 0
}
set cell_bins [cell_shapes $added]
set on_cells 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $reroute} continue
    if {[wire_on_cells $net $cell_bins]} {
        puts "eco: [$net getName] lies on a new cell"
        lappend reroute $net
        incr on_cells
    }
}
puts "eco: $on_cells nets with wires on the new cells"
set reroute_file [open $::env(REPORTS_DIR)/${stem}_nets.txt w]
foreach net $reroute {
    puts $reroute_file [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $reroute_file
puts "eco: [llength $reroute] nets to reroute"
global_route -end_incremental

write_db $::env(RESULTS_DIR)/${stem}_groute.odb

# detailed routing in sessions of their own, one a round, with every other
# wire held (eco/route_held.tcl): the design goes to the first as DEF with
# its guides, each round hands the next its DEF, and the wires of the nets
# routed come back here from the last
set route_base $::env(RESULTS_DIR)/${stem}_route
write_def ${route_base}_0.def
write_guides ${route_base}_0.guide
for {set round 1} {1} {incr round} {
    set ::env(ECO_ROUTE_IN) ${route_base}_[expr {$round - 1}]
    set ::env(ECO_ROUTE_OUT) ${route_base}_$round
    set ::env(ECO_ROUTE_ROUND) $round
    foreach suffix {.odb _nets.txt _markers.txt} {
        file delete ${route_base}_$round$suffix
    }
    set route_log $::env(LOG_DIR)/${stem}_route_$round.log
    if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
            $::env(ECO_DIR)/route_held.tcl >& $route_log} message]} {
        error "eco: routing round $round failed ($message), see $route_log"
    }
    set channel [open ${route_base}_${round}_markers.txt]
    lassign [read $channel] markers let_go
    close $channel
    puts "eco: routing round $round: $markers markers, $let_go held nets let go"
    if {$markers == 0} break
    if {$round == 4} {
        error "eco: $markers routing markers after 4 rounds"
    }
}
set routed [odb::dbDatabase_create]
odb::read_db $routed ${route_base}_$round.odb
set routed_block [[$routed getChip] getBlock]
set channel [open ${route_base}_${round}_nets.txt]
set done [split [string trim [read $channel]] \n]
close $channel
foreach name $done {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: the routing session routed $name, which is no net here"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append [[$routed_block findNet $name] getWire]
}
set unrouted 0
foreach net $reroute {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "eco: [$net getName] came back without a wire"
        incr unrouted
    }
}
if {$unrouted} {
    error "eco: $unrouted changed nets without a wire"
}
puts "eco: [llength $done] routed nets copied back, [expr {[llength $done] - [llength $reroute]}] of them let go"

# a last detailed route with every net ordinary
# the router checks a special wire with fewer rules than an ordinary one:
# on attempt 2 sign-off's routing check found 28 spacing markers (corner spacing,
# end-of-line keep-out and spacing, metal spacing) between new and held
# wires that the held rounds had not reported. This round starts from the
# copied wires and rips up only what its markers name. It is the loop of
# flow/eco.tcl, which stays as release 1.0 was built with it, again where a
# pin lost its access points (DRT-1231).
# The router takes its layers from set_routing_layers (FASTROUTE_TCL).
source $::env(FASTROUTE_TCL)
set route_log $::env(LOG_DIR)/${stem}_detailed_route.log
for {set round 1} {1} {incr round} {
    set failed [catch {
        tee -file $route_log [list detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
    } message]
    if {!$failed} break
    set log [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    if {$round == 3 || ![llength $pins]} {
        error "eco: detailed_route: $message"
    }
    foreach {- pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
            odb::dbWire_destroy [[$iterm getNet] getWire]
        }
    }
}

eco_write $stem

# timing of the result on its own extraction
eco_extract $::env(RESULTS_DIR)/$stem.spef
eco_read_spef slow $::env(RESULTS_DIR)/$stem.spef
eco_read_spef fast $::env(RESULTS_DIR)/$stem.spef
eco_figures after
