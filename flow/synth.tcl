# clock gates ahead of flop mapping
# the stock script maps flops with dfflibmap. defining dfflibmap here, before
# the stock script imports the Yosys commands, makes the import skip it, so
# every enable group of CLOCK_GATE_MIN_FLOPS flops or more gets a clock gate
# first. the gate's SE pin is tied low here and moved to scan_en by the scan
# swap at the floorplan (scan.tcl), since scan_en is not a port of the units.
# flops behind an hz_icg gate get no second gate, which would break the
# tree's structure. their enables become multiplexers first, because
# clockgate skips a module that is only partly selected. no gate may then
# take its clock from another.
proc dfflibmap {args} {
    yosys select -set explicit_gated t:hz_icg {%x:+[gated_clk]} t:ICG* {%x:+[GCLK]} %u \
        {%x:+[C]} {t:$_*DFF*} %i
    yosys dffunmap -ce-only @explicit_gated
    yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
        -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
    yosys select -assert-none t:hz_icg {%x:+[gated_clk]} t:ICG* {%x:+[GCLK]} %u w:* %i \
        {%x:+[CLK]} t:ICG* %i
    yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
