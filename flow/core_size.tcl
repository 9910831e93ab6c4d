source $::env(FLOW_TCL_DIR)/setup.tcl

# core outline
# the core is CORE_ASPECT times wider than tall, long edge south, and holds
# the synthesized cells and the macros at CORE_UTILIZATION percent. height
# steps by 8 rows (2.16 um, also 45 M4 tracks) and width by 0.432 um (8 sites,
# 9 M5 tracks), and the core origin sits 2.16 um in from the die, so rows,
# M4 and M5 tracks share the core origin and macros flush with the north edge
# keep their M4 pins on track.
set height_step 2.16
set width_step 0.432
set margin 2.16

# flops count as the scan flops that the scan swap puts in their place
# (floorplan.tcl), so the core holds the cells at the floorplan
proc scan_twin {master} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
        set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        if {$twin ne "NULL"} {
            return $twin
        }
    }
    return $master
}

set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [scan_twin [$inst getMaster]]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
} else {
    set aspect $::env(CORE_ASPECT)
    set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
    set core_height [snap_nearest [expr {sqrt($core_area / $aspect)}] $height_step]
    set core_width [snap_nearest [expr {$aspect * $core_height}] $width_step]
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core size: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $utilization]
