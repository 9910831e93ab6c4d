yosys -import

source $::env(UNIT_FLOW_VARS)
set top $::env(UNIT_TOP)
set work $::env(UNIT_WORK)
set rtl [lsort [glob $::env(UNIT_RTL_DIR)/*.v]]

# the script follows the flow's hierarchical synthesis only, so it stops when
# the flow settings move away from it rather than measure another netlist
foreach {name value} {SYNTH_HIERARCHICAL 1 SYNTH_MINIMUM_KEEP_SIZE 0 SYNTH_GUT 0 \
        SYNTH_MOCK_LARGE_MEMORIES 0} {
    if {$flow($name) ne $value} {
        error "unit_synth: $name is '$flow($name)', the unit synthesis expects $value"
    }
}
foreach name {SYNTH_WRAPPED_OPERATORS SWAP_ARITH_OPERATORS SYNTH_OPERATIONS_ARGS SYNTH_OPT_HIER \
        SYNTH_KEEP_MODULES SYNTH_RETIME_MODULES SYNTH_BLACKBOXES DFF_LIB_FILE DFF_MAP_FILE \
        VERILOG_INCLUDE_DIRS} {
    if {$flow($name) ne ""} {
        error "unit_synth: $name is set in the flow, which the unit synthesis does not follow"
    }
}

# top parameters of the flow that this unit declares
set source_text ""
foreach file $rtl {
    set handle [open $file]
    append source_text [read $handle] "\n"
    close $handle
}
if {![regexp "module\\s+$top\\M(\[^;\]*);" $source_text -> header]} {
    error "unit_synth: module $top not found in $::env(UNIT_RTL_DIR)"
}
set top_params {}
foreach {name value} $flow(VERILOG_TOP_PARAMS) {
    if {[regexp "parameter\\s+(\\w+\\s+)?$name\\M" $header]} {
        lappend top_params $name $value
    }
}
puts "unit_synth: top $top, parameters {$top_params}"

# libraries
set lib_args {}
foreach lib $flow(LIB_FILES) {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $flow(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$flow(LIB_FILES)
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses \
    {*}$flow(LIB_FILES)

# sources
if {$flow(SYNTH_HDL_FRONTEND) eq "slang"} {
    set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
    foreach define $flow(VERILOG_DEFINES) {
        lappend slang_args $define
    }
    lappend slang_args {*}$rtl $flow(CLKGATE_MAP_FILE)
    foreach {name value} $top_params {
        lappend slang_args -G $name=$value
    }
    foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
        lappend slang_args --blackboxed-module $cell
    }
    lappend slang_args {*}$flow(SYNTH_SLANG_ARGS)
    read_slang {*}$slang_args
    setattr -unset init
} elseif {$flow(SYNTH_HDL_FRONTEND) eq ""} {
    verilog_defaults -push
    if {$flow(VERILOG_DEFINES) ne ""} {
        verilog_defaults -add {*}$flow(VERILOG_DEFINES)
    }
    foreach file $rtl {
        read_verilog -defer -sv $file
    }
    read_verilog -defer $flow(CLKGATE_MAP_FILE)
    verilog_defaults -pop
    foreach {name value} $top_params {
        chparam -set $name $value $top
    }
} else {
    error "unit_synth: frontend $flow(SYNTH_HDL_FRONTEND) is not supported"
}
hierarchy -check -top $top
opt_clean -purge

# coarse synthesis, every module kept as its own level
synth -run :fine
keep_hierarchy
set synth_args [concat $flow(SYNTH_ARGS) -extra-map $flow(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
scratchpad -set flatten.separator $flow(SYNTH_HIER_SEPARATOR)
synth -flatten -run coarse:fine {*}$synth_args

json -o $work/mem.json
exec -- python3 $flow(SCRIPTS_DIR)/mem_dump.py --max-bits $flow(SYNTH_MEMORY_MAX_BITS) $work/mem.json

synth -top $top -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# flops take their register names (the yosys rename pass, imported as renames)
renames -wire
opt -purge

# adders, latches
if {$flow(ADDER_MAP_FILE) ne ""} {
    extract_fa
    techmap -map $flow(ADDER_MAP_FILE)
    techmap
    opt -fast -purge
}
techmap -map $flow(LATCH_MAP_FILE)

# clock gates ahead of flop mapping, as the flow's synthesis script does,
# with no second gate behind an hz_icg gate
select -set explicit_gated t:hz_icg {%x:+[gated_clk]} t:ICG* {%x:+[GCLK]} %u {%x:+[C]} {t:$_*DFF*} %i
dffunmap -ce-only @explicit_gated
clockgate -pos $flow(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $flow(CLOCK_GATE_MIN_FLOPS)
select -assert-none t:hz_icg {%x:+[gated_clk]} t:ICG* {%x:+[GCLK]} %u w:* %i {%x:+[CLK]} t:ICG* %i
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# gate mapping
set constr [open $work/abc.constr w]
puts $constr "set_driving_cell $flow(ABC_DRIVER_CELL)"
puts $constr "set_load $flow(ABC_LOAD_IN_FF)"
close $constr
# the flow's choice of script (synth_preamble.tcl)
if {$flow(ABC_AREA)} {
    set abc_script $flow(SCRIPTS_DIR)/abc_area.script
} else {
    set abc_script $flow(SCRIPTS_DIR)/abc_speed.script
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args \
    -constr $work/abc.constr -D $flow(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$flow(TIEHI_CELL_AND_PORT) -locell {*}$flow(TIELO_CELL_AND_PORT)
if {$flow(SYNTH_INSBUF)} {
    insbuf -buf {*}$flow(MIN_BUF_CELL_AND_PORTS)
}

# reports and netlist
tee -o $work/synth_check.txt check
tee -o $work/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $work/netlist.v
