source $::env(FLOW_TCL_DIR)/setup.tcl

# pin order
# south edge, west half, west to east: the quad port in the depth ROP's
# pin order. south edge, east half, west to east: the L2 read channel, then
# the write channel, in the crossbar stub's pin order. west edge, north to
# south: result port, clock and reset, scan, APB. buses run bit 0 first.
set quad_order {
    q_valid q_ready q_id q_tile q_pos q_cov
    q_base q_dzdx q_dzdy q_depth
}
set l2_order {
    l2_rq_valid l2_rq_tag l2_rq_addr l2_rq_credit
    l2_rd_valid l2_rd_tag l2_rd_data
    l2_wr_data l2_wr_addr l2_wr_valid l2_wr_credit l2_wr_ack
}
set west_order {
    r_hz_valid r_hz_id r_hz_verdict r_pm_valid r_pm_id r_pm_mask
    clk rst_n
    scan_en scan_in scan_out
    pclk apb_presetn
    apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
    apb_prdata apb_pready apb_pslverr
}

# pin edges; the west edge stops below the summary banks (42 um) and the
# south edge keeps clear of the corners
set south_layer M5
set west_layer M4
set corner_keepout 4.0
set west_top_keepout 46.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set middle [expr {($core_x0 + $core_x1) / 2.0}]

# track coordinates of a layer within a span, in microns
proc tracks_within {layer_name axis low high} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$axis eq "x"} {
        set coordinates [$grid getGridX]
    } else {
        set coordinates [$grid getGridY]
    }
    set found {}
    foreach value $coordinates {
        set value [microns $value]
        if {$value >= $low && $value <= $high} {
            lappend found $value
        }
    }
    return $found
}

# spread pins evenly over the tracks of a span, in order
proc place_pins_on_edge {bterms edge layer low high} {
    set axis [expr {$edge eq "bottom" ? "x" : "y"}]
    set tracks [tracks_within $layer $axis $low $high]
    set count [llength $bterms]
    if {$count == 0} return
    if {$count > [llength $tracks] / 2} {
        utl::error FLW 902 "$count pins do not fit on [llength $tracks] $layer tracks of the $edge edge"
    }
    set step [expr {double([llength $tracks]) / $count}]
    set length 0.192
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    for {set index 0} {$index < $count} {incr index} {
        set track [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        set name [[lindex $bterms $index] getName]
        if {$edge eq "bottom"} {
            set location [list $track 0]
            set size [list $width $length]
        } else {
            set location [list 0 $track]
            set size [list $length $width]
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

# the west edge runs north to south
set west_pins [lreverse [ports_in_order $west_order]]
place_pins_on_edge [ports_in_order $quad_order] bottom $south_layer \
    [expr {$core_x0 + $corner_keepout}] [expr {$middle - 1.0}]
place_pins_on_edge [ports_in_order $l2_order] bottom $south_layer \
    [expr {$middle + 1.0}] [expr {$core_x1 - $corner_keepout}]
place_pins_on_edge $west_pins left $west_layer \
    [expr {$core_y0 + $corner_keepout}] [expr {$core_y1 - $west_top_keepout}]

# every port needs a place
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 903 "ports without a place in the pin order: $missing"
}
