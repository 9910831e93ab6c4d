# SLVT share check: SLVT standard cells over all standard cells, by count
# inputs (environment): CHECK_DB, bar SLVT_MAX_PCT (default 32, the
# requirement's bar: SLVT at most 32% of cells)
# counted: standard cells; left out: macros, taps, fill and decap.
source [file join [file dirname [info script]] common.tcl]
check_begin slvt

check_run {
    set slvt_max [bar SLVT_MAX_PCT 32]
    set block [read_check_db [required_env CHECK_DB]]
    set units [$block getDbUnitsPerMicron]

    set count [dict create L 0 R 0 SL 0]
    set area [dict create L 0.0 R 0.0 SL 0.0]
    set untagged {}
    set total 0
    set total_area 0.0
    foreach inst [$block getInsts] {
        if {[instance_kind $inst] ne "cell"} continue
        set master [$inst getMaster]
        set vt [master_vt [$master getName]]
        if {$vt eq ""} {
            dict incr untagged [$master getName]
            continue
        }
        set cell_area [master_area_um2 $master $units]
        dict incr count $vt
        dict set area $vt [expr {[dict get $area $vt] + $cell_area}]
        incr total
        set total_area [expr {$total_area + $cell_area}]
    }
    # a cell without a threshold-voltage tag cannot be judged
    dict for {name number} $untagged {
        cannot "$number instances of $name carry no ASAP7 threshold-voltage tag (_L, _R, _SL)"
    }
    if {$total == 0} {
        error "the database holds no standard cell"
    }

    figure "standard cells (no macros, taps, fill or decap): $total"
    foreach vt {L R SL} label {LVT RVT SLVT} {
        figure [format "%-4s %7d cells %5.1f%% of cells, %9.1f um2 %5.1f%% of cell area" $label \
            [dict get $count $vt] [percent [dict get $count $vt] $total] \
            [dict get $area $vt] [percent [dict get $area $vt] $total_area]]
    }
    set share [percent [dict get $count SL] $total]
    rule "SLVT share of cells" [expr {$share <= $slvt_max}] \
        [format "%.2f%% (%d of %d cells), bar at most %.0f%% (requirement)" \
            $share [dict get $count SL] $total $slvt_max]
}
