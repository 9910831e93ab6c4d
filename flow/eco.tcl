source $::env(FLOW_TCL_DIR)/eco_load.tcl

eco_figures before

# pins and cells of every net, to find the nets the edits touch
# a cell's footprint is its name without the threshold-voltage flavour: the
# kit draws R, L and SL cells alike but for the implant layers, so a swap of
# flavour leaves every wire as it is
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} footprint
    return $footprint
}
proc net_signature {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] \
            [$inst getOrigin] [$inst getOrient]
    }]
}
set signatures {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [net_signature $net]
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [footprint [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# electrical repair
# repair_design warns that it has no estimate (EST-0027) for the routed nets
# and works from their extracted parasitics
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
eco_figures "after repair_design"

# pins that repair_design leaves over the slew limit
# repair_design judges a net by its own estimate of the wire, which misses
# a detour that the extraction holds: on rev10's 7_eco, a BUFx2 that
# repair_design had put on a wire (u_merge/wire21708) drove 395.2 ps into a
# sink at SS. The driver of such a pin goes to the smallest cell of its
# kind with at least twice its drive, up to ECO_SLEW_ROUNDS times.
proc stronger_cell {master} {
    if {![regexp {^(.*?x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> stem drive - flavour]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach cell [get_lib_cells -quiet */${stem}*$flavour] {
        set name [get_name $cell]
        if {![catch {get_property $cell dont_use} dont_use] && $dont_use} continue
        if {![regexp "^[string map {. \\.} $stem](\\d+)f?$flavour\$" $name -> other]} continue
        if {$other >= 2 * $drive && ($best eq "" || $other < $best_drive)} {
            set best $name
            set best_drive $other
        }
    }
    return $best
}
proc slew_violators {} {
    tee -quiet -variable text {report_check_types -max_slew -violators}
    set pins {}
    foreach {- name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        lappend pins $name
    }
    return [lsort -unique $pins]
}
set slew_sized 0
for {set round 1} {$round <= $::env(ECO_SLEW_ROUNDS)} {incr round} {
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
        set next [stronger_cell $master]
        if {$next eq ""} {
            puts "eco: no stronger cell for $name ($master)"
            continue
        }
        replace_cell $name $next
        incr changed
    }
    puts "eco: slew round $round, [dict size $drivers] drivers of pins over the limit, $changed sized up"
    incr slew_sized $changed
    if {!$changed} break
}
eco_figures "after driver sizing"

# clock-pin slew
# sign-off holds register clock pins to 60 ps at TT, and the round sees SS
# only. A leaf driver, clock gate or buffer, goes up one size while one of
# its register clock pins sees more than ECO_CLOCK_SLEW ps at SS.
proc clock_pin_slews {} {
    set slews {}
    foreach pin [get_pins -hierarchical */CLK] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL"} continue
        set master [[[$db_pin getInst] getMaster] getName]
        if {![string match *DFF* $master] && ![string match SDF* $master]} continue
        lappend slews [list $db_pin [expr {[get_property $pin slew_max]}]]
    }
    return $slews
}
# drive strength from the cell name (BUFx12f, ICGx3)
proc drive_number {master} {
    regexp {x(\d+)} $master -> drive
    return $drive
}
# a leaf driver of ECO_CLOCK_SPLIT registers or more is split rather than
# sized: a copy of it, on the same inputs, takes the half of its registers
# that lies farther from it. A larger driver on the old wire did not hold
# through the reroute (run rev10: 92.5 ps at SS before, 105.4 ps at TT in
# sign-off after); half the load on half the span does not depend on it.
proc leaf_drivers_over {limit} {
    set drivers {}
    foreach entry [clock_pin_slews] {
        lassign $entry db_pin slew
        if {$slew <= $limit} continue
        foreach iterm [[$db_pin getNet] getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                dict set drivers [[$iterm getInst] getName] 1
            }
        }
    }
    return [dict keys $drivers]
}
proc signal_pin {iterm} {
    expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}
}
proc split_leaf {block inst} {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[signal_pin $iterm] && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set output $iterm
        }
    }
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            set box [[$iterm getInst] getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $sinks] < $::env(ECO_CLOCK_SPLIT) || [llength [$net getBTerms]]} {
        return 0
    }
    # halves along the longer side of the registers' box
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set half [expr {[llength $sinks] / 2}]
    set halves [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]]
    set origin [$inst getOrigin]
    set distances {}
    set centres {}
    foreach group $halves {
        set cx [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set cy [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
        lappend centres [list $cx $cy]
        lappend distances [expr {abs($cx - [lindex $origin 0]) + abs($cy - [lindex $origin 1])}]
    }
    set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
    # the copy, on the same inputs
    set name [$inst getName]_split
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
        if {[signal_pin $iterm] && [[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach sink [lindex $halves $far] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    # at the centre of its registers; detailed placement legalizes it
    lassign [lindex $centres $far] cx cy
    $copy setOrient [$inst getOrient]
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    return 1
}
set split 0
foreach name [leaf_drivers_over $::env(ECO_CLOCK_SLEW)] {
    incr split [split_leaf $block [$block findInst $name]]
}
puts "eco: $split leaf drivers split"

set leaf_sized 0
for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    set worst 0
    foreach entry [clock_pin_slews] {
        lassign $entry db_pin slew
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $::env(ECO_CLOCK_SLEW)} continue
        # getFirstOutput misses a clock gate's GCLK
        foreach iterm [[$db_pin getNet] getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                dict set drivers [[$iterm getInst] getName] 1
            }
        }
    }
    puts [format "eco: clock round %d, worst register clock-pin slew %.1f ps at SS, %d leaf drivers over %s ps" \
        $round $worst [dict size $drivers] $::env(ECO_CLOCK_SLEW)]
    set changed 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set sizes [expr {[string match ICG* $master] ? $::env(CLOCK_GATE_SIZES) : $::env(CLOCK_LEAF_SIZES)}]
        set next ""
        foreach size $sizes {
            if {[drive_number $size] > [drive_number $master]} {
                set next $size
                break
            }
        }
        if {$next eq ""} continue
        replace_cell $name $next
        incr changed
    }
    incr leaf_sized $changed
    if {!$changed} break
}
set worst 0
foreach entry [clock_pin_slews] {
    set worst [expr {max($worst, [lindex $entry 1])}]
}
puts [format "eco: %d leaf drivers sized up, worst register clock-pin slew %.1f ps at SS" $leaf_sized $worst]

# setup: threshold-voltage swaps first
# a cell on a path under the margin goes one flavour faster (R to L, L to
# SL). The footprint stays, so no wire changes, and the extracted parasitics
# stay exact. On rev10's 6_final, with sign-off's parasitics, ten passes
# swapped 2,215 cells and took -70.7 ps over 276 endpoints to -6.9 ps on
# one, with SLVT at 21.7% of the core cells. Output ports keep a larger
# margin: sign-off read their slack 14.2 ps below the flow's on rev10's
# 7_eco.
# the clock network stays as built: every cell reached from a clock port
# through clock pins and the cells' outputs, up to the registers and macros
proc clock_network_cells {block} {
    set cells {}
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend nets [$bterm getNet]
            }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *DFF* $master] || [string match SDF* $master]
                || [[$inst getMaster] isBlock] || [dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[signal_pin $output] && [[$output getMTerm] getIoType] eq "OUTPUT"
                    && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $cells
}
set clock_cells [clock_network_cells $block]
puts "eco: [dict size $clock_cells] cells in the clock network keep their flavour"
set vt_swaps 0
set margin [expr {max($::env(ECO_VT_MARGIN), $::env(ECO_VT_PORT_MARGIN))}]
for {set pass 1} {$pass <= $::env(ECO_VT_PASSES)} {incr pass} {
    set cells {}
    set ends 0
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max $margin] {
        # the path's pins from its endpoint back to the clock source
        set pins [[$end path] pins]
        set port [expr {[string first / [get_full_name [lindex $pins 0]]] < 0}]
        # a path end's slack is in seconds, the margins in ps
        set slack [sta::time_sta_ui [$end slack]]
        if {$slack >= ($port ? $::env(ECO_VT_PORT_MARGIN) : $::env(ECO_VT_MARGIN))} continue
        incr ends
        # the cells that drive the path, and the register that captures it
        # (its setup time)
        foreach pin $pins {
            set db_pin [sta::sta_to_db_pin $pin]
            if {$db_pin eq "NULL"} continue
            if {[[$db_pin getMTerm] getIoType] ne "OUTPUT" && $pin ne [lindex $pins 0]} continue
            set inst [$db_pin getInst]
            if {[dict exists $clock_cells [$inst getName]]} continue
            dict set cells [$inst getName] [[$inst getMaster] getName]
        }
    }
    set swapped 0
    dict for {name master} $cells {
        set next [flavour_step $master faster]
        if {$next ne ""} {
            replace_cell $name $next
            incr swapped
        }
    }
    incr vt_swaps $swapped
    puts [format "eco: flavour pass %d, %d endpoints under the margin, %d cells swapped, worst setup %.1f ps" \
        $pass $ends $swapped [sta::worst_slack -max]]
    if {!$swapped} break
}
set slvt 0
set logic 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [[$inst getMaster] getType] ne "CORE"} continue
    incr logic
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
puts [format "eco: %d flavour swaps, SLVT %d of %d core cells (%.1f%%)" $vt_swaps $slvt $logic \
    [expr {100.0 * $slvt / $logic}]]
eco_figures "after flavour swaps"

# setup: sizing, Vt and pin swaps only, so no path gets new cells
# the pass limit and the skipped last gasp bound the run time. On a database
# that missed setup by 843 ps, the repair still gained about a picosecond a
# pass after 300 passes, and the last gasp ran on past the pass limit.
# A resized cell or a pin swap changes every net on the cell, and the
# reroute lays each such net anew. On run rev11 one AO22 sized up on a net
# of 41 sinks cost that net about 110 ps of detour through the congested
# band above the L2 pins (-53.1 ps after the reroute, +0.3 ps before), so
# the cells on nets of more than ECO_KEEP_FANOUT sinks keep their size here.
set kept {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] - 1 <= $::env(ECO_KEEP_FANOUT)} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch]} {
            dict set kept [$inst getName] $inst
        }
    }
}
puts "eco: [dict size $kept] cells on nets of more than $::env(ECO_KEEP_FANOUT) sinks keep their size"
if {[sta::worst_slack -max] < 0} {
    dict for {name inst} $kept {
        $inst setDoNotTouch 1
    }
    repair_timing -setup -setup_margin 0 -repair_tns $::env(ECO_TNS_END_PERCENT) \
        -max_passes $::env(ECO_SETUP_PASSES) -max_iterations $::env(ECO_SETUP_ITERATIONS) \
        -skip_last_gasp -skip_buffering \
        -skip_gate_cloning -skip_buffer_removal -verbose
    dict for {name inst} $kept {
        $inst setDoNotTouch 0
    }
}

# hold at both corners, last, so that no later move takes the margin away
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# hold endpoints that repair_timing leaves (RSZ-0064)
# their drivers also feed paths that miss setup, so repair_timing buffers
# nothing there. A delay buffer on the endpoint pin alone delays the short
# path only: one an endpoint a round, while the pin keeps 50 ps of setup
# slack, a few buffers' worth at SS.
set hold_cell [lindex [get_lib_cells */$::env(HOLD_BUF_CELL)] 0]
set patches 0
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
    tee -quiet -variable ends [list report_checks -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN) -format end]
    set added 0
    foreach {- name slack} [regexp -all -line -inline {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $ends] {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin slack_max] < 50} continue
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
            -location [list [microns [$box xMin]] [microns [$box yMin]]] \
            -buffer_name eco_hold_$patches -net_name eco_hold_net_$patches
        incr patches
        incr added
    }
    puts "eco: hold round $round, $added delay buffers on endpoint pins"
    if {!$added} break
}
eco_figures "after repair_timing"

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [footprint [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# reroute
# every net whose pins, cells or cell places changed, and every net of the
# router's last markers on the input database
set reroute {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        lappend reroute $net
    }
}
set changed [llength $reroute]
if {[env_var_exists_and_non_empty ECO_DRC_REPORT]} {
    set report [open $::env(ECO_DRC_REPORT)]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
        regsub -all {\\/} $name / name
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend reroute $net
        }
    }
    close $report
}
set reroute [lsort -unique $reroute]
foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $reroute] nets to reroute, $changed of them changed by the repairs"
global_route -end_incremental

# detailed routing, again where a pin lost its access points
# DRT-1231 can stop the router on nets that the edits did not touch. The
# router then runs once more on every net. Note that the router works
# over the whole die however few nets changed: on the 108,629 cells of run
# second_full_pass it held 26 GB at 4 threads a tenth into its first
# iteration, and dropping the guides of untouched nets did not help.
set route_log $::env(LOG_DIR)/${stem}_detailed_route.log
write_db $::env(RESULTS_DIR)/${stem}_unrouted.odb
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
    # every signal wire goes and the guides stay, so the router lays the
    # whole design again. On run rev13 a retry that kept the other wires
    # stalled at the 9,256 markers that the stopped try had counted.
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_write $stem

# timing of the result on its own extraction
# after the database and the DEF are written, since extraction drops the
# router's patches
eco_extract $::env(RESULTS_DIR)/$stem.spef
eco_read_spef slow $::env(RESULTS_DIR)/$stem.spef
eco_read_spef fast $::env(RESULTS_DIR)/$stem.spef
eco_figures after
