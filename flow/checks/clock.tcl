# clock check at one corner: skew, insertion delay and port-flop arrival
# for clk and pclk, on a database with a built clock tree
# inputs (environment):
#   CHECK_DB       database (4_cts.odb, or later 6_final.odb)
#   CHECK_CORNER   slow (SS, WC libraries) or fast (FF, BC libraries)
#   CHECK_LIBS     the corner's Liberty files, SRAM views included
#   CHECK_SDC      constraints/seabed_hz.sdc, read in mode func
#   CHECK_SPEF     parasitics; empty: estimated from placement
#   PLATFORM_DIR   the ASAP7 platform (setRC.tcl)
#   CHECK_OUT      folder for the port-flop list
# bars, at the slow corner only:
#   SKEW_MAX_PS     skew of clk across its registers, default 88.9 ps (Seabed-HZ
#                   specification, Revision 2, Clock gates and clock tree: 10% of the period)
#   PORT_WINDOW_PS  port-flop arrival against the registers' mean, default +-44.45 ps (sign-off's port skew, 5% of the period)
# the skew is the spread of the registers' clock arrivals, as sign-off's
# clock_skew figure takes it. OpenSTA's report_clock_skew is printed too,
# but it takes a clock gate's enable check as a register pair, so its
# figure holds the delay below every gate, besides the clock uncertainty
# and the derates.
# port flops: registers whose D is driven from an input port through
# combinational logic only, or which drive an output port through
# combinational logic only; the architecture asks for them near the
# registers' mean clock arrival (Seabed-HZ design review, DR-11).
# one corner only is loaded: a session with several corners mixes the clock
# latencies of the corners.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] port_flops.tcl]
check_begin clock

# figures in ps from the session's seconds
proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# report_clock_skew for every clock: {clock {skew_ps uncertainty_ps}}
# OpenSTA's skew is the source latency less the target latency and CRPR,
# plus the clock uncertainty of the check. each line of the report is
# either known or makes the check fail.
proc clock_skews {kind file} {
    report_clock_skew -$kind -digits 3 > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set skews {}
    set clock ""
    set uncertainty 0.0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^-+$} $line]} continue
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
            set uncertainty 0.0
            continue
        }
        if {$line eq "No launch/capture paths found."} {
            dict set skews $clock none
            continue
        }
        if {[regexp {^(-?[0-9.]+) clock uncertainty$} $line -> value]} {
            set uncertainty $value
            continue
        }
        if {[regexp {^(-?[0-9.]+) (setup|hold) skew$} $line -> value which]} {
            dict set skews $clock [list $value $uncertainty]
            continue
        }
        if {[regexp {^-?[0-9.]+ (source latency|target latency|CRPR|source internal clock delay|target internal clock delay)( |$)} $line]} {
            continue
        }
        error "report_clock_skew -$kind: unparsed line '$line'"
    }
    return $skews
}

check_run {
    set corner [required_env CHECK_CORNER]
    set corner_labels {
        slow "slow corner (SS 0.63 V 100 C, WC libraries; SRAMs typical view)"
        fast "fast corner (FF 0.77 V 0 C, BC libraries; SRAMs typical view)"
    }
    if {![dict exists $corner_labels $corner]} {
        error "CHECK_CORNER is '$corner', not slow or fast"
    }
    set label [dict get $corner_labels $corner]
    set skew_max [bar SKEW_MAX_PS 88.9]
    set window [bar PORT_WINDOW_PS 44.45]
    set out [required_env CHECK_OUT]
    file mkdir $out
    set stem [file join $out "clock_[file rootname [file tail [required_env CHECK_DB]]]_$corner"]

    # Liberty of the one corner; a standard-cell view of the other corner
    # would mix the corners, so the file names are checked
    set libs [required_env CHECK_LIBS]
    set tag [dict get {slow _SS_ fast _FF_} $corner]
    foreach lib $libs {
        if {![file isfile $lib]} {
            error "Liberty file $lib does not exist"
        }
        if {[string match asap7sc7p5t_* [file tail $lib]] && ![string match *${tag}* [file tail $lib]]} {
            error "Liberty file [file tail $lib] is not of the $corner corner ($tag)"
        }
    }
    set platform_dir [required_env PLATFORM_DIR]
    if {[file isfile $platform_dir/liberty_suppressions.tcl]} {
        source $platform_dir/liberty_suppressions.tcl
    }
    foreach lib $libs {
        read_liberty $lib
    }
    set block [read_check_db [required_env CHECK_DB]]
    figure "corner: $label"
    figure "Liberty: [llength $libs] files"

    # every master in use but taps, fill and decap has a Liberty cell
    set looked_up {}
    foreach inst [$block getInsts] {
        if {[instance_kind $inst] in {tap fill}} continue
        set name [[$inst getMaster] getName]
        if {[dict exists $looked_up $name]} continue
        dict set looked_up $name [llength [get_lib_cells -quiet */$name]]
    }
    dict for {name found} $looked_up {
        if {!$found} {
            cannot "master $name has no Liberty cell at the $corner corner"
        }
    }
    figure "masters in use with a Liberty cell: [dict size $looked_up]"

    # constraints of mode func with the built tree
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    read_sdc [required_env CHECK_SDC]
    figure "constraints: [file tail $::env(CHECK_SDC)], mode func, clocks propagated"

    # parasitics: the SPEF of the routed layout, or placement estimates with
    # the clock wires on M5, as the flow's repair after the tree estimates them
    set spef ""
    if {[info exists ::env(CHECK_SPEF)]} {
        set spef [string trim $::env(CHECK_SPEF)]
    }
    if {$spef ne ""} {
        if {![file isfile $spef]} {
            error "SPEF $spef does not exist"
        }
        read_spef $spef
        figure "parasitics: SPEF [from_root $spef]"
    } else {
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        figure "parasitics: estimated from placement (platform RC, clock wires on M5)"
    }

    # register clock pins and their arrival: the sign-off procedures'
    # clock_arrival::measure, which leaves out macros and clock gates and
    # takes each pin midway between its early and late arrival
    set measured {}
    set spreads {}
    set corners_seen {}
    foreach clock {clk pclk} {
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict size $pins]} {
            cannot "$clock reaches no register with a propagated clock"
            continue
        }
        foreach key [dict keys $means] {
            dict set corners_seen $key 1
        }
        dict set measured $clock [list $pins $means]
    }
    if {[dict size $corners_seen] != 1} {
        error "the session holds [dict size $corners_seen] corners ([dict keys $corners_seen]); one is required"
    }
    set sta_corner [lindex [dict keys $corners_seen] 0]

    # register clock pins on each clock port's own net: none, once a tree is built
    foreach clock [dict keys $measured] {
        lassign [dict get $measured $clock] pins means
        set port_net [[$block findBTerm $clock] getNet]
        set on_root 0
        set times {}
        set lowest ""
        set highest ""
        dict for {pin corners} $pins {
            set time [ps [dict get $corners $sta_corner]]
            lappend times $time
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm getNet] eq $port_net} {
                incr on_root
            }
            if {$lowest eq "" || $time < [lindex $lowest 0]} {
                set lowest [list $time [sta::get_full_name $pin]]
            }
            if {$highest eq "" || $time > [lindex $highest 0]} {
                set highest [list $time [sta::get_full_name $pin]]
            }
        }
        set mean [ps [dict get $means $sta_corner]]
        dict set measured $clock [list $pins $mean]
        figure [format "%s insertion delay at the %s corner: %d register clock pins, min %.1f ps (%s), mean %.1f ps, max %.1f ps (%s)" \
            $clock $corner [llength $times] [lindex $lowest 0] [lindex $lowest 1] $mean \
            [lindex $highest 0] [lindex $highest 1]]
        dict set spreads $clock [expr {[lindex $highest 0] - [lindex $lowest 0]}]
        figure [format "%s arrival spread at the %s corner: %.1f ps (max minus min)" $clock $corner \
            [dict get $spreads $clock]]
        rule "$clock tree built" [expr {$on_root == 0}] \
            "$on_root register clock pins on the net of port $clock, bar 0 (project's own: a built tree drives every register through buffers)"
    }

    # skew between launch and capture registers, OpenSTA's report_clock_skew
    foreach kind {setup hold} {
        set skews [clock_skews $kind $stem.skew_$kind.txt]
        foreach clock {clk pclk} {
            if {![dict exists $skews $clock]} {
                cannot "report_clock_skew -$kind gives no section for $clock"
                dict set skews $clock none
                continue
            }
            set value [dict get $skews $clock]
            if {$value eq "none"} {
                figure "$clock $kind skew at the $corner corner: no launch and capture register pair"
                continue
            }
            lassign $value skew uncertainty
            figure [format "%s %s skew at the %s corner: %.1f ps (OpenSTA, with %.1f ps %s uncertainty; %.1f ps without)" \
                $clock $kind $corner $skew $uncertainty $kind [expr {$skew - $uncertainty}]]
        }
        if {$kind eq "setup"} {
            set setup_skews $skews
        }
    }
    # the parsed report agrees with the timer's own worst setup skew
    set worst [sta::worst_clock_skew -setup]
    set parsed {}
    dict for {clock value} $setup_skews {
        if {$value ne "none"} {
            lappend parsed [lindex $value 0]
        }
    }
    if {![llength $parsed] || abs([tcl::mathfunc::max {*}$parsed] - $worst) > 0.05} {
        cannot [format "report_clock_skew gives {%s} ps, worst_clock_skew gives %.3f ps" $parsed $worst]
    }
    if {$corner eq "slow"} {
        if {[dict exists $spreads clk]} {
            set spread [dict get $spreads clk]
            rule "clk setup skew" [expr {$spread <= $skew_max}] \
                [format "%.1f ps at the slow corner (spread of the register clock arrivals), bar at most %.1f ps (specification)" \
                    $spread $skew_max]
        } else {
            rule "clk setup skew" 0 "no clk register arrival to judge"
        }
    }

    # port flops against the mean arrival of their own clock
    # scan_en is held at 0 by case analysis in mode func and is no port path
    set skip_ports {clk pclk scan_en}
    set from_inputs [input_port_flops $block $skip_ports]
    set to_outputs [output_port_flops $block]
    figure "port flops: [dict size $from_inputs] registers take D from input ports, [dict size $to_outputs] drive output ports (input ports clk, pclk and scan_en left out)"
    set registers {}
    dict for {clock entry} $measured {
        lassign $entry pins mean
        dict for {pin corners} $pins {
            set inst_name [[[sta::sta_to_db_pin $pin] getInst] getName]
            dict set registers $inst_name [list $clock [ps [dict get $corners $sta_corner]] [sta::get_full_name $pin]]
        }
    }
    set list_file [open $stem.port_flops.txt w]
    puts $list_file "# port flops at the $label, database [from_root $::env(CHECK_DB)]"
    puts $list_file "# generated by flow/checks/clock.tcl"
    puts $list_file "# clock, arrival ps, offset from the clock's register mean ps, clock pin, side, ports"
    set offsets [dict create clk {} pclk {}]
    set outside [dict create clk {} pclk {}]
    foreach inst_name [lsort -unique [concat [dict keys $from_inputs] [dict keys $to_outputs]]] {
        set sides {}
        set ports {}
        if {[dict exists $from_inputs $inst_name]} {
            lappend sides in
            lappend ports {*}[dict get $from_inputs $inst_name]
        }
        if {[dict exists $to_outputs $inst_name]} {
            lappend sides out
            lappend ports {*}[dict get $to_outputs $inst_name]
        }
        set ports [lsort -unique $ports]
        if {![dict exists $registers $inst_name]} {
            cannot "port flop $inst_name has no clock arrival"
            continue
        }
        lassign [dict get $registers $inst_name] clock time pin_name
        set mean [lindex [dict get $measured $clock] 1]
        set offset [expr {$time - $mean}]
        dict lappend offsets $clock $offset
        set shown [lrange $ports 0 3]
        if {[llength $ports] > 4} {
            lappend shown "and [expr {[llength $ports] - 4}] more"
        }
        puts $list_file [format "%-5s %8.1f %+8.1f %s %s %s" $clock $time $offset $pin_name [join $sides /] [join $shown " "]]
        if {abs($offset) > $window} {
            dict lappend outside $clock [format "%s %+.1f ps (%s)" $pin_name $offset [join $shown " "]]
        }
    }
    close $list_file
    figure "port-flop list: [from_root $stem.port_flops.txt]"

    foreach clock {clk pclk} {
        set values [dict get $offsets $clock]
        if {![llength $values]} {
            rule "$clock port flops found" 0 "no port flop on $clock: nothing to judge"
            continue
        }
        set mean [lindex [dict get $measured $clock] 1]
        figure [format "%s port flops at the %s corner: %d, arrival from %+.1f ps to %+.1f ps against the register mean %.1f ps" \
            $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
        set bad [dict get $outside $clock]
        if {$corner eq "slow"} {
            foreach line [lrange $bad 0 19] {
                detail "$clock port flop outside +-[format %.0f $window] ps: $line"
            }
            if {[llength $bad] > 20} {
                detail "$clock: [expr {[llength $bad] - 20}] more port flops outside the window; see the port-flop list"
            }
            rule "$clock port-flop arrival" [expr {[llength $bad] == 0}] \
                [format "%d of %d port flops outside +-%.0f ps of the mean at the slow corner, bar +-%.0f ps (project's own)" \
                    [llength $bad] [llength $values] $window $window]
        } else {
            figure [format "%s port flops outside +-%.0f ps at the fast corner: %d (no bar at this corner)" \
                $clock $window [llength $bad]]
        }
    }
}
