# procedures shared by the project's own layout checks (flow/checks)
# each check prints its figures, one PASS or FAIL line per rule, and a
# result line; a rule that cannot be judged is a FAIL, and any FAIL ends the
# session with exit status 1.

set ::check_name check
set ::check_rules 0
set ::check_failures 0
set ::check_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

proc check_begin {name} {
    set ::check_name $name
    puts "$name: begin"
}

# a figure: a measured value with its unit, printed and never judged
proc figure {text} {
    puts "$::check_name: figure: $text"
}

# a line of detail, such as one port flop
proc detail {text} {
    puts "$::check_name: detail: $text"
}

# one rule: PASS or FAIL with the measured value and its bar
proc rule {name ok text} {
    incr ::check_rules
    if {$ok} {
        puts "$::check_name: PASS: $name: $text"
    } else {
        puts "$::check_name: FAIL: $name: $text"
        incr ::check_failures
    }
}

# something the check needs and cannot read: a FAIL of its own
proc cannot {text} {
    rule "readable" 0 $text
}

# last line of every check; the exit status follows the failures
proc check_end {} {
    set verdict [expr {$::check_failures ? "FAIL" : "PASS"}]
    puts "$::check_name: result: $verdict ($::check_rules rules, $::check_failures failed)"
    exit [expr {$::check_failures ? 1 : 0}]
}

# run the body of a check; a Tcl error anywhere is a FAIL, never a pass
proc check_run {body} {
    if {[catch {uplevel #0 $body} message]} {
        cannot "the check stopped: $message"
    }
    check_end
}

# an environment variable that the check needs
proc required_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "environment variable $name is not set"
    }
    return $::env($name)
}

# a bar given by an environment variable, or its default; a bar must be a number
proc bar {name default} {
    set value $default
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        set value [string trim $::env($name)]
    }
    if {![string is double -strict $value]} {
        error "bar $name is not a number: '$value'"
    }
    return $value
}

# a path as the logs give it, from the repository root; build/ is a link out
# of the checkout, so its target counts as build/
proc from_root {path} {
    set build [file dirname [file normalize [file join $::check_root build x]]]
    foreach full [list [file join [pwd] $path] [file normalize $path]] {
        if {[string first $::check_root/ $full] == 0} {
            return [string range $full [string length $::check_root/] end]
        }
        if {[string first $build/ $full] == 0} {
            return build/[string range $full [string length $build/] end]
        }
    }
    return $path
}

# read a database; a missing file is an error
proc read_check_db {path} {
    if {![file isfile $path]} {
        error "database $path does not exist"
    }
    read_db $path
    set block [ord::get_db_block]
    if {$block eq "NULL" || $block eq ""} {
        error "database $path holds no block"
    }
    puts "$::check_name: database: [from_root $path]"
    puts "$::check_name: database written: [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
    return $block
}

# kind of an instance, from the LEF class of its master:
#   macro  - a block (the SRAM banks)
#   tap    - CORE WELLTAP (TAPCELL*)
#   fill   - CORE SPACER, which in ASAP7 holds both FILLER* and DECAP*
#   cell   - any other standard cell
proc instance_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    set type [$master getType]
    if {$type eq "CORE_WELLTAP"} {
        return tap
    }
    if {$type eq "CORE_SPACER"} {
        return fill
    }
    return cell
}

# threshold voltage of an ASAP7 standard cell from its master name:
# L (LVT), R (RVT) or SL (SLVT); an empty string when the name has no tag
proc master_vt {master_name} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
        return $vt
    }
    return ""
}

# levels of an instance path: split at each slash that is not escaped; a
# name such as clkbuf_0_u_merge\/u_refit\/x (a clock buffer named after a
# net) is one top-level name
proc path_levels {inst_name} {
    set marker "\x01"
    set parts {}
    foreach part [split [string map [list "\\/" $marker] $inst_name] /] {
        lappend parts [string map [list $marker "\\/"] $part]
    }
    return $parts
}

# first level of the instance path, or (top) for an instance of the top level
proc unit_of {inst_name} {
    set parts [path_levels $inst_name]
    if {[llength $parts] > 1} {
        return [lindex $parts 0]
    }
    return "(top)"
}

proc core_area_um2 {block} {
    set core [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    return [expr {double([$core dx]) * [$core dy] / $units / $units}]
}

proc master_area_um2 {master units} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# percentage, guarded against an empty denominator
proc percent {part whole} {
    if {$whole <= 0} {
        error "percentage of an empty total"
    }
    return [expr {100.0 * $part / $whole}]
}
