# the database, constraints and parasitics of an ECO stage on the routed
# database (eco.tcl, eco_skew.tcl): ECO_IN is read, ECO_OUT names what the
# stage writes, ECO_SPEF_DIR names sign-off's parasitics of ECO_IN
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_TCL_DIR)/setup.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc
set ::clock_tree_built 1
source $::env(SEABED_SDC)
set block [ord::get_db_block]
set stem $::env(ECO_OUT)

# plain names
# the tree builder escapes the slashes in the names it makes under a kept
# module. sign-off's export renames them plain before extraction, so its
# SPEF matches only the plain names.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
        incr renamed
    }
}
puts "eco: $renamed names made plain"

proc eco_extract {spef} {
    if {![info exists ::eco_process_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::eco_process_corner 1
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

proc eco_read_spef {corner spef} {
    if {![file readable $spef]} {
        error "eco: no parasitics $spef"
    }
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
}

# parasitics per corner
# sign-off's extraction of this very database when ECO_SPEF_DIR names its
# parasitics folder, else the flow's own extraction with the platform rules
if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
    eco_read_spef slow $::env(ECO_SPEF_DIR)/SS.spef
    eco_read_spef fast $::env(ECO_SPEF_DIR)/FF.spef
} else {
    eco_extract $::env(RESULTS_DIR)/${stem}_input.spef
    eco_read_spef slow $::env(RESULTS_DIR)/${stem}_input.spef
    eco_read_spef fast $::env(RESULTS_DIR)/${stem}_input.spef
}

# a SPEF of another database leaves loaded nets without parasitics. Drivers
# of unloaded nets have none in any SPEF.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated listed partial]} {
    error "eco: no counts in report_parasitic_annotation"
}
set loaded 0
foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set driver [$block findITerm $name]
    if {$driver ne "NULL"} {
        set net [$driver getNet]
    } elseif {[$block findBTerm $name] ne "NULL"} {
        set net [[$block findBTerm $name] getNet]
    } else {
        error "eco: report_parasitic_annotation names $name, which is no pin"
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr loaded
    }
}
puts "eco: $unannotated drivers without parasitics, $loaded of them loaded, $partial partly annotated"
if {$loaded > 0 || $partial > 0} {
    error "eco: the parasitics are not of $::env(ECO_IN)"
}

# neither Liberty nor the SDC limits fanout, and the fanout count crashes
# (signal 11 in CheckFanouts) without a limit
proc eco_figures {when} {
    foreach corner {slow fast} {
        puts [format "eco: %s %s worst setup %.1f ps, worst hold %.1f ps" $when $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    puts [format "eco: %s failing endpoints setup %d, hold %d" $when \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    puts [format "eco: %s pins over max slew %d, max capacitance %d" $when \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# the next threshold-voltage flavour of a cell, faster (R to L to SL) or
# slower (SL to L to R); the kit draws the three alike but for the implant
# layers. Empty when there is none.
proc flavour_step {master direction} {
    set order {R L SL}
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
        return ""
    }
    set index [expr {[lsearch $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set next $stem[lindex $order $index]
    if {[get_lib_cells -quiet */$next] eq ""} {
        return ""
    }
    return $next
}

# the stage's database, constraints, DEF and netlist
proc eco_write {stem} {
    write_db $::env(RESULTS_DIR)/$stem.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/$stem.sdc
    source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
    deleteRoutingObstructions
    write_def $::env(RESULTS_DIR)/$stem.def
    write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/$stem.v
}
