# times in ps, capacitance in fF

# mode: sign-off sets SIGNOFF_MODE to func or shift; the flow runs func
set mode func
set flow_run 1
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
    set flow_run 0
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
    set flow_run 0
}
if {$mode ni {func shift}} {
    error "seabed_hz.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "func"} {
    set clk_period 889
} else {
    set clk_period 10000
}
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable: held by mode at sign-off; the flow leaves it free so that
# shift paths (scan in to scan flop, flop to flop through SI) get hold repair
if {!$flow_run} {
    if {$mode eq "func"} {
        # functional mode: scan flops take D and clock gates follow their enable
        set_case_analysis 0 [get_ports scan_en]
    } else {
        # shift mode: scan flops take SI and clock gates are open
        set_case_analysis 1 [get_ports scan_en]
    }
} else {
    # the flow times scan_en for hold only. Sign-off holds it constant in
    # both modes, so no sign-off setup check starts at it; in the flow its
    # net of about 13,000 pins read -404.2 ps at 889 ps on run rev6's tree,
    # the worst figure of the report, and drew the setup repair to it.
    set_false_path -setup -from [get_ports scan_en]
}

# on-chip variation; the SRAMs have a typical view only, so they take 10%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# port lists by prefix
proc seabed_ports {direction patterns} {
    set found {}
    foreach port [get_ports -quiet $patterns] {
        if {[get_property $port direction] eq $direction} {
            lappend found $port
        }
    }
    return $found
}
set clock_ports [get_ports {clk pclk}]
set l2_inputs [seabed_ports input {l2_*}]
set l2_outputs [seabed_ports output {l2_*}]
set apb_inputs [seabed_ports input {apb_*}]
set apb_outputs [seabed_ports output {apb_*}]
# scan chain 15 runs on pclk, the other chains on clk
set pclk_scan_inputs [get_ports {scan_in[15]}]
set pclk_scan_outputs [get_ports {scan_out[15]}]
set clk_inputs {}
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in {clk pclk scan_in[15]}} continue
    if {[string match l2_* $name] || [string match apb_* $name]} continue
    lappend clk_inputs $port
}
set clk_outputs {}
foreach port [all_outputs] {
    set name [get_name $port]
    if {$name eq "scan_out\[15\]"} continue
    if {[string match l2_* $name] || [string match apb_* $name]} continue
    lappend clk_outputs $port
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 $l2_outputs

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]
if {$mode eq "func"} {
    set core_in 355
    set core_out 400
    set l2_in 490
    set l2_out 490
} else {
    set core_in [expr {0.4 * $clk_period}]
    set core_out [expr {0.4 * $clk_period}]
    set l2_in [expr {0.4 * $clk_period}]
    set l2_out [expr {0.4 * $clk_period}]
}
set apb_in [expr {0.4 * $pclk_period}]
set apb_out [expr {0.4 * $pclk_period}]

# quad port, result port, core reset and scan on clk
set_input_delay {*}$at_clk -max $core_in $clk_inputs
set_input_delay {*}$at_clk -min 0 $clk_inputs
set_output_delay {*}$at_clk -max $core_out $clk_outputs
set_output_delay {*}$at_clk -min 0 $clk_outputs

# L2 read and write channels on clk
set_input_delay {*}$at_clk -max $l2_in $l2_inputs
set_input_delay {*}$at_clk -min 0 $l2_inputs
set_output_delay {*}$at_clk -max $l2_out $l2_outputs
set_output_delay {*}$at_clk -min 0 $l2_outputs

# APB, APB reset and the pclk scan chain on pclk
set_input_delay {*}$at_pclk -max $apb_in [concat $apb_inputs $pclk_scan_inputs]
set_input_delay {*}$at_pclk -min 0 [concat $apb_inputs $pclk_scan_inputs]
set_output_delay {*}$at_pclk -max $apb_out [concat $apb_outputs $pclk_scan_outputs]
set_output_delay {*}$at_pclk -min 0 [concat $apb_outputs $pclk_scan_outputs]

# clock crossings
# APB to core: request synchronizers and qualified address, write data and
# registers, which are held while the request is high; bounded to one clk
# period so the qualified data settles before the synchronized request
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
# APB to core: the synchronizers and the request handshake make hold irrelevant
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# core to APB: acknowledge synchronizers and the STATUS holding register,
# held while the acknowledge is high; bounded to one clk period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
# core to APB: the synchronizers and the acknowledge handshake make hold irrelevant
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
