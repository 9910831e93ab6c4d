source $::env(FLOW_TCL_DIR)/setup.tcl
source $::env(FLOW_TCL_DIR)/scan.tcl

# macro row
# the eight SRAMs stand in one row flush with the north core edge: summary
# banks from the west corner over the hierarchical-Z logic, data banks from
# the east corner over the merge logic. every SRAM has its pins on its west
# edge (M4), so each pair is mirrored (MY, then R0) and its two pin edges
# face one channel; pairs stand back to back.
set site_width 0.054

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set summary_banks [instances_of_master fakeram_256x64]
set data_banks [instances_of_master fakeram_256x128]
if {[llength $summary_banks] != 4 || [llength $data_banks] != 4} {
    utl::error FLW 910 "expected 4 summary and 4 data banks, found [llength $summary_banks] and [llength $data_banks]"
}

# x of each macro of a group of four, west to east, from a start
proc bank_positions {start width channel} {
    set second [expr {$start + $width + $channel}]
    set third [expr {$second + $width}]
    set fourth [expr {$third + $width + $channel}]
    return [list $start $second $third $fourth]
}

proc place_bank_row {banks positions top} {
    set orientations {MY R0 MY R0}
    foreach inst $banks x $positions orientation $orientations {
        set master [$inst getMaster]
        set height [microns [$master getHeight]]
        set y [expr {$top - $height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] \
            -orientation $orientation -exact
        puts [format "macro %s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
    }
}

set width [microns [[[lindex $summary_banks 0] getMaster] getWidth]]
set channel [expr {ceil($::env(CHANNEL_WIDTH) / $site_width) * $site_width}]
set summary_x [bank_positions $core_x0 $width $channel]
set data_width [microns [[[lindex $data_banks 0] getMaster] getWidth]]
set data_start [expr {$core_x1 - 4 * $data_width - 2 * $channel}]
set data_x [bank_positions $data_start $data_width $channel]
if {[lindex $summary_x 3] + $width > $data_start} {
    utl::error FLW 911 "the macro row is wider than the core"
}
place_bank_row $summary_banks $summary_x $core_y1
place_bank_row $data_banks $data_x $core_y1

# pin channels
# each channel between the two pin edges of a pair gets a soft placement
# blockage, so global placement leaves it to the buffers and hold buffers
# of the SRAM inputs, and routing has room at the channel mouth.
proc channel_blockage {left_inst right_inst} {
    set left_box [$left_inst getBBox]
    set right_box [$right_inst getBBox]
    set y_low [expr {max([$left_box yMin], [$right_box yMin])}]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [$left_box xMax] $y_low [$right_box xMin] [$left_box yMax]]
    $blockage setSoft
}
foreach banks [list $summary_banks $data_banks] {
    channel_blockage [lindex $banks 0] [lindex $banks 1]
    channel_blockage [lindex $banks 2] [lindex $banks 3]
}

# scan flops and clock gate test enables
scan_swap
