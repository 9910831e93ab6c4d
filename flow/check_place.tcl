# checks of a placed database (CHECK_DB): constraints, macros and supplies.
# each rule prints one pass or fail line; any fail ends with exit status 1.
source $::env(FLOW_TCL_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/util.tcl

set failures 0

proc verdict {rule ok detail} {
    global failures
    if {$ok} {
        puts "check_place: pass: $rule: $detail"
    } else {
        puts "check_place: FAIL: $rule: $detail"
        incr failures
    }
}

# libraries and database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "check_place: database $::env(CHECK_DB)"

# flow constraints, mode func
# every STA message while the SDC is read counts: a pattern that matches
# nothing gives a warning such as STA-0xxx "not found".
utl::teeStringBegin
set sdc_error [catch {read_sdc $::env(SEABED_SDC)} sdc_message]
set sdc_log [utl::teeStringEnd]
set sdc_warnings {}
foreach line [split $sdc_log "\n"] {
    if {[regexp {\[(WARNING|ERROR|CRITICAL) [A-Z]+-[0-9]+\]} $line] || [string match -nocase "*not found*" $line]} {
        lappend sdc_warnings $line
    }
}
if {$sdc_error} {
    lappend sdc_warnings "read_sdc stopped: $sdc_message"
}
foreach line $sdc_warnings {
    puts "check_place:   $line"
}
verdict "sdc reads cleanly" [expr {[llength $sdc_warnings] == 0}] \
    "[llength $sdc_warnings] warnings or errors from [file tail $::env(SEABED_SDC)]"

# unconstrained endpoints and unclocked registers
if {!$sdc_error} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
    set setup_log [utl::teeStringEnd]
    set problems {}
    foreach line [split $setup_log "\n"] {
        if {[regexp -nocase {warning|error|there (is|are) [0-9]+} $line]} {
            lappend problems $line
        }
    }
    verdict "constrained endpoints" [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems "; "] : "check_setup reports nothing"}]
} else {
    verdict "constrained endpoints" 0 "not judged: the SDC did not read"
}

# macros: placed, fixed, inside the core, on the grid, no overlap
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid <= 0} {
    set grid 1
}
set macros {}
set macro_problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_problems "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend macro_problems "$name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend macro_problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
verdict "macros legal" [expr {[llength $macro_problems] == 0 && [llength $macros] > 0}] \
    [expr {[llength $macro_problems] ? [join $macro_problems "; "] : "[llength $macros] macros placed, fixed, inside the core, apart"}]

# supply pins: every power pin on VDD, every ground pin on VSS
set supply_pins {}
set supply_problems {}
set supply_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $supply_pins $master_name]} {
        set pins {}
        foreach mterm [$master getMTerms] {
            set type [$mterm getSigType]
            if {$type eq "POWER"} {
                lappend pins [$mterm getName] VDD
            } elseif {$type eq "GROUND"} {
                lappend pins [$mterm getName] VSS
            }
        }
        dict set supply_pins $master_name $pins
    }
    foreach {pin wanted} [dict get $supply_pins $master_name] {
        incr supply_count
        set net [[$inst findITerm $pin] getNet]
        set found [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
        if {$found ne $wanted} {
            lappend supply_problems "[$inst getName]/$pin on $found"
        }
    }
}
foreach line [lrange $supply_problems 0 19] {
    puts "check_place:   $line"
}
verdict "supply pins connected" [expr {[llength $supply_problems] == 0}] \
    "[llength $supply_problems] of $supply_count supply pins off VDD/VSS"

if {$failures} {
    puts "check_place: $failures rules fail"
    exit 1
}
puts "check_place: all rules pass"
