set proof_name prove_scan_select
source [file join [file dirname [info script]] proof_netlist.tcl]
set run $::env(PROOF_RUN)

# SCAN FLOP FUNCTION
# A scan flop takes SI whatever D is when its next state with SE at 1 equals, for every D, SI
# and hold value, its next state with SE at 0 and SI in place of D. The functions are read
# from the boxes' Liberty, which accepts only !, *, + and parentheses here.
proc next_state {function values} {
    set expression $function
    dict for {pin value} $values {
        regsub -all "\\m$pin\\M" $expression $value expression
    }
    if {![regexp {^[01!*+() ]+$} $expression]} {
        error "prove_scan_select: cannot read the next state '$function'"
    }
    return [expr [string map {* && + ||} $expression]]
}

set functions [dict create]
foreach lib $::env(PROOF_BOX_LIBS) {
    set channel [open $lib]
    if {[file extension $lib] eq ".gz"} { zlib push gunzip $channel }
    set cell ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} continue
        if {[string match SDFH* $cell] && [regexp {^\s*next_state\s*:\s*"([^"]*)"} $line -> function]} {
            dict set functions $cell $function
        }
    }
    close $channel
}
set wrong_cells {}
dict for {cell function} $functions {
    foreach d {0 1} {
        foreach si {0 1} {
            foreach other {0 1} {
                set shift [next_state $function [dict create SE 1 D $d SI $si]]
                set capture [next_state $function [dict create SE 0 D $si SI $other]]
                if {$shift != $capture} { lappend wrong_cells $cell }
            }
        }
    }
}
set wrong_cells [lsort -unique $wrong_cells]
foreach cell $wrong_cells {
    puts "FAIL $cell does not take SI with SE at 1: next_state \"[dict get $functions $cell]\""
}
puts "$proof_name: [expr {[dict size $functions] - [llength $wrong_cells]}] of [dict size $functions] scan flop\
    cells take SI with SE at 1"

# SCAN ENABLES
# With the ties propagated, every SE pin of a scan flop and every listed partition pin must be
# the constant 1.
set one_pins [list SDFH*:SE]
if {[info exists ::env(PROOF_ONE_PINS)]} { lappend one_pins {*}$::env(PROOF_ONE_PINS) }
set types {}
foreach one_pin $one_pins {
    lappend types $top/t:[lindex [split $one_pin :] 0]
}
yosys tee -q -o $run/scan_cells.il dump {*}[lsort -unique $types]

set checked [dict create]
set cells_of [dict create]
foreach one_pin $one_pins {
    dict set checked $one_pin 0
    dict set cells_of $one_pin 0
}
set not_one {}
set unknown_cells {}
set channel [open $run/scan_cells.il]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*cell\s+\\?(\S+)\s+\\?(\S+)} $line -> type cell]} {
        if {[string match SDFH* $type] && ![dict exists $functions $type]} { lappend unknown_cells "$cell ($type)" }
        foreach one_pin $one_pins {
            if {[string match [lindex [split $one_pin :] 0] $type]} { dict incr cells_of $one_pin }
        }
        continue
    }
    if {![regexp {^\s*connect\s+\\(\S+)\s+(.+)$} $line -> pin value]} continue
    foreach one_pin $one_pins {
        lassign [split $one_pin :] pattern wanted
        if {[string match $pattern $type] && $pin eq $wanted} {
            dict incr checked $one_pin
            if {$value ne "1'1"} { lappend not_one "$cell/$pin ($type) is [string trimleft $value \\]" }
        }
    }
}
close $channel
foreach one_pin $one_pins {
    set open_pins [expr {[dict get $cells_of $one_pin] - [dict get $checked $one_pin]}]
    if {$open_pins} { lappend not_one "$open_pins pins $one_pin unconnected" }
    puts "$proof_name: [dict get $checked $one_pin] pins $one_pin checked"
}

# VERDICT
foreach end $not_one {
    puts "FAIL $end with $::env(PROOF_TIES)"
}
foreach end $unknown_cells {
    puts "FAIL $end has no scan function in the Liberty read"
}
if {[dict get $checked SDFH*:SE] == 0} {
    puts "FAIL no scan flop in $top"
}
if {[llength $not_one] || [llength $unknown_cells] || [llength $wrong_cells] || [dict get $checked SDFH*:SE] == 0} {
    puts "FAIL [expr {[llength $not_one] + [llength $unknown_cells] + [llength $wrong_cells]}] scan flops or pins\
        do not select the scan input"
    exit 1
}
puts "ok every scan flop of $top takes SI with $::env(PROOF_TIES)"
