source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_TCL_DIR)/setup.tcl

# stage database with the SDC that its stage wrote
set stage $::env(REPORT_STAGE)
set sdc_of_stage {1 1_synth.sdc 2 2_floorplan.sdc 3 3_place.sdc 4 4_cts.sdc 5 5_route.sdc 6 6_final.sdc}
load_design $stage.odb [dict get $sdc_of_stage [string index $stage 0]]
if {[string index $stage 0] >= 4} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
}
if {[string index $stage 0] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set out $::env(REPORTS_DIR)/seabed_$stage

proc dict_value {values key} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return 0.0
}
set block [ord::get_db_block]

# cells by unit: first and second level of the instance path
set by_unit {}
set by_kind {}
set vt_count {}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    set parts [split [$inst getName] /]
    if {[llength $parts] > 1} {
        set unit [lindex $parts 0]
    } else {
        set unit (top)
    }
    dict incr by_unit $unit
    if {[llength $parts] > 2} {
        dict incr by_unit "[lindex $parts 0]/[lindex $parts 1]"
    }
    if {[string match TAPCELL* $master_name] || [string match FILL* $master_name] || [string match DECAP* $master_name]} {
        dict incr by_kind physical
        continue
    }
    incr total
    if {[string match SDF* $master_name] || [string match DFF* $master_name]} {
        dict incr by_kind flops
    } elseif {[string match ICG* $master_name]} {
        dict incr by_kind clock_gates
    } elseif {[string match BUF* $master_name] || [string match HB* $master_name]} {
        dict incr by_kind buffers
    } elseif {[string match INV* $master_name]} {
        dict incr by_kind inverters
    } elseif {[string match TIE* $master_name]} {
        dict incr by_kind ties
    } else {
        dict incr by_kind logic
    }
    regexp {_ASAP7_75t_(\w+)$} $master_name -> vt
    dict incr vt_count $vt
}
set file [open $out.cells.txt w]
puts $file "cells (without taps, fill and decap): $total"
dict for {kind count} $by_kind {
    puts $file [format "  %-12s %7d" $kind $count]
}
puts $file "threshold voltage:"
dict for {vt count} $vt_count {
    puts $file [format "  %-4s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $file "cells by instance path (taps and fill count as top):"
foreach unit [lsort [dict keys $by_unit]] {
    puts $file [format "  %-40s %7d" $unit [dict get $by_unit $unit]]
}
close $file

# utilization and density by region
# the core is cut into a 4 x 3 grid, west to east and south to north. a
# region's density is its standard cell area over its area outside macros.
set core [$block getCoreArea]
set columns 4
set rows 3
set width [expr {double([$core dx]) / $columns}]
set height [expr {double([$core dy]) / $rows}]
set cell_area [dict create]
set macro_area [dict create]
set std_area 0.0
set all_macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {[$master isBlock]} {
        set all_macro_area [expr {$all_macro_area + $area}]
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set x0 [expr {[$core xMin] + $column * $width}]
                set y0 [expr {[$core yMin] + $row * $height}]
                set overlap_x [expr {min([$box xMax], $x0 + $width) - max([$box xMin], $x0)}]
                set overlap_y [expr {min([$box yMax], $y0 + $height) - max([$box yMin], $y0)}]
                if {$overlap_x > 0 && $overlap_y > 0} {
                    dict set macro_area $column,$row [expr {[dict_value $macro_area $column,$row] + $overlap_x * $overlap_y}]
                }
            }
        }
        continue
    }
    if {[string match FILL* [$master getName]]} continue
    set std_area [expr {$std_area + $area}]
    set column [expr {min($columns - 1, int((([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $width))}]
    set row [expr {min($rows - 1, int((([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / $height))}]
    dict set cell_area $column,$row [expr {[dict_value $cell_area $column,$row] + $area}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set file [open $out.density.txt w]
puts $file [format "core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    [microns [$core dx]] [microns [$core dy]] [expr {$std_area / 1e6}] [expr {$all_macro_area / 1e6}] \
    [expr {100.0 * ($std_area + $all_macro_area) / $core_area}]]
puts $file "density by region (cells over area outside macros), rows north to south, columns west to east:"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
        set free [expr {$width * $height - [dict_value $macro_area $column,$row]}]
        if {$free < 0.05 * $width * $height} {
            append line [format "%9s" macro]
        } else {
            append line [format "%8.1f%%" [expr {100.0 * [dict_value $cell_area $column,$row] / $free}]]
        }
    }
    puts $file $line
}
close $file

# timing at each corner
set file [open $out.timing.txt w]
foreach name {slow fast} {
    set scene [sta::find_scene $name]
    puts $file [format "%-5s worst setup slack %8.1f ps, setup TNS %10.1f ps, worst hold slack %8.1f ps" $name \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $file
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end > $out.worst_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out.worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.txt
puts "reports written to $out.*"

# failing setup endpoints at the slow corner by unit
report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -format end > $out.failing_endpoints.txt
set failing {}
set file [open $out.failing_endpoints.txt]
while {[gets $file line] >= 0} {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)} $line -> endpoint slack]} continue
    set parts [split $endpoint /]
    if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
        set unit "[lindex $parts 0]/[lindex $parts 1]"
    } elseif {[llength $parts] > 1} {
        set unit [lindex $parts 0]
    } else {
        set unit (port)
    }
    dict lappend failing $unit $slack
}
close $file
set file [open $out.failing_by_unit.txt w]
puts $file "failing setup endpoints at the slow corner, by unit: count, worst slack (ps)"
dict for {unit slacks} $failing {
    puts $file [format "  %-24s %6d %9.1f" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $file
