# clock gates ahead of flop mapping
# the stock script maps flops with dfflibmap. defining dfflibmap here, before
# the stock script imports the Yosys commands, makes the import skip it, so
# every enable group of CLOCK_GATE_MIN_FLOPS flops or more gets a clock gate
# first. the gate's SE pin is tied low here and moved to scan_en by the scan
# swap at the floorplan (scan.tcl), since scan_en is not a port of the units.
proc dfflibmap {args} {
    yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
        -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
    yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
