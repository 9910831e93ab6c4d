source $::env(FLOW_TCL_DIR)/setup.tcl

# clock wires
# the platform estimates clock wires at 51 ohm/um, where the tree's M5 has
# 19; the tree is sized against M5.
set_wire_rc -clock -layer M5

# SRAM clock pins (SRAM_CLOCK_ON_LEAVES = 1)
# the tree builder puts the SRAMs on a macro tree of their own, which can
# clock them apart from the registers and cost hold buffers at every SRAM
# input. with the switch on, their clock pins leave the clock net here and
# join the nearest ungated leaf net of the register tree once the tree is
# built (clock_repair.tcl).
set ::sram_clock_pins {}
if {[info exists ::env(SRAM_CLOCK_ON_LEAVES)] && $::env(SRAM_CLOCK_ON_LEAVES)} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        # only SRAMs on the clock port's own net; a gated SRAM clock stays
        if {$driver eq "" || ![string match "*dbBTerm*" $driver]} continue
        lappend ::sram_clock_pins $pin
        $pin disconnect
    }
    puts "clock: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
}
