# Register by register comparison of two netlists of the top with eqcheck, for the ECO. Registers pair
# by their RTL names, so synthesis's suffixes come off both netlists. The layout's lockup latches become
# buffers, since they feed only scan inputs, which scan_en held at 0 leaves unread. Every differing
# point goes to the output file with the values that make it differ, in the form the ECO's layout
# scripts read:
#   changed KEY PIN            a register's data pin, a clock gate's enable, a box pin or a port
#   value PATTERN KIND NAME V  register KEY, port NAME or pin "INST PIN", with its value in that pattern;
#                              a register's value is that of its output pin
# Exit 0 when the netlists agree, 1 when they differ, 2 without an answer.
set settings [dict create -run "" -golden "" -candidate "" -top l1d_top -out "" -budget 900 -lib {} -clock {} \
    -constant {} -remove-port {} -tie-pin {} -ignore-cell {}]
set lists {-lib -clock -constant -remove-port -tie-pin -ignore-cell}
foreach {key value} $argv {
    if {![dict exists $settings $key]} { error "eco_diff.tcl: unknown option $key" }
    if {$key in $lists} { dict lappend settings $key $value } else { dict set settings $key $value }
}
foreach key {-run -golden -candidate -out} {
    if {[dict get $settings $key] eq ""} { error "eco_diff.tcl: $key is required" }
}
set top [dict get $settings -top]
set out [file normalize [dict get $settings -out]]

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

# NETLISTS
proc prepare {text top settings is_candidate} {
    regsub -all {\$_[A-Z0-9_]+_(\s+\()} $text {\1} text
    foreach port [dict get $settings -remove-port] {
        if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $text -> ports]} {
            error "eco_diff.tcl: no module $top"
        }
        set kept [lmap name [split [string range $text {*}$ports] ,] {
            if {[string trim $name] eq $port} continue
            set name
        }]
        set text [string replace $text {*}$ports [join $kept ,]]
        if {![regsub -line "^(\\s*)output(\\s+(\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;)" $text {\1wire\2} text]} {
            error "eco_diff.tcl: no output declaration of $port"
        }
    }
    if {!$is_candidate} { return $text }
    foreach tie [dict get $settings -tie-pin] {
        lassign [split $tie :] cell pin
        set starts [regexp -all -inline -indices -line "^\\s*$cell\\s+\[^\\s(\]+\\s*\\(" $text]
        foreach start [lreverse $starts] {
            set from [lindex $start 1]
            set close [string first ");" $text $from]
            if {![regexp -indices -start $from "\\.$pin\\((\[^()\]*)\\)" $text -> connection] || [lindex $connection 0] > $close} {
                error "eco_diff.tcl: an instance of $cell has no pin $pin"
            }
            set nets [string trim [string range $text {*}$connection] " \n{}"]
            set zeros [lrepeat [llength [split $nets ,]] "1'b0"]
            set text [string replace $text {*}$connection "{[join $zeros {, }]}"]
        }
    }
    set count 0
    while {[regexp -indices -line {^\s*DLLx[0-9]+_ASAP7_75t_[A-Z]+\s+[^\s(]+\s*\(} $text latch]} {
        set close [string first ");" $text [lindex $latch 1]]
        set body [string range $text [lindex $latch 0] [expr {$close + 1}]]
        regexp {\.D\(([^)]*)\)} $body -> d
        regexp {\.Q\(([^)]*)\)} $body -> q
        set text [string replace $text [lindex $latch 0] [expr {$close + 1}] \
            "  BUFx2_ASAP7_75t_R eco_diff_latch_[incr count] (.A($d), .Y($q));"]
    }
    return $text
}

set run [dict get $settings -run]
file delete -force $run
file mkdir $run/in
set run [exec readlink -f $run]
write_text $run/in/golden.v [prepare [read_text [dict get $settings -golden]] $top $settings 0]
write_text $run/in/candidate.v [prepare [read_text [dict get $settings -candidate]] $top $settings 1]

# JOB
set ignored {}
set masters [dict create]
foreach {-> master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+[^\s(]+\s*\(} [read_text $run/in/candidate.v]] {
    dict set masters $master 1
}
foreach master [dict keys $masters] {
    foreach pattern [dict get $settings -ignore-cell] {
        if {[string match $pattern $master]} { lappend ignored $master }
    }
}
set job {}
lappend job "input_paths:"
lappend job "  - [quoted in/golden.v]"
lappend job "  - [quoted in/candidate.v]"
lappend job "verilog_design1_top: $top"
lappend job "verilog_design2_top: $top"
lappend job "liberty_files: [quoted [lmap library [dict get $settings -lib] { exec readlink -f $library }]]"
lappend job "registers: paired"
lappend job "golden_x: free"
lappend job "clock: [quoted [dict get $settings -clock]]"
if {[llength [dict get $settings -constant]]} {
    set constants [lmap constant [dict get $settings -constant] { string map {= {: }} $constant }]
    lappend job "constants: {[join $constants {, }]}"
}
if {[llength $ignored]} {
    lappend job "ignored_cells: [quoted $ignored]"
}
lappend job "control_rule: off"
lappend job "max_reported_differences: 100000"
lappend job "threads: 4"
lappend job "budget_wall_s: [dict get $settings -budget]"
lappend job "report_json: report.json"
lappend job "log_file: eqcheck.log"
write_text $run/job.yaml "[join $job \n]\n"

# RUN
cd $run
set status [catch {exec eqcheck --config job.yaml > eqcheck.out 2>@1} message options]
set code 0
if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} { error "eco_diff.tcl: $message" }
}
foreach line [split [read_text eqcheck.out] \n] {
    if {[string match *Verdict* $line]} { puts [string range $line 0 299] }
}
if {$code ni {0 1}} {
    puts "eco_diff.tcl: no answer (exit $code)"
    exit 2
}

if {$code == 0} {
    write_text $out ""
    puts "eco_diff.tcl: no point differs"
    exit 0
}

# DIFFERENCES
# Points are named REG:data, GATE:input, BOX.PIN or PORT, and leaves REG:q, BOX.PIN or PORT.
package require json
set report [json::json2dict [read_text report.json]]
set witnesses [dict create]
foreach difference [dict get $report comparison differences] {
    dict set witnesses [dict get $difference golden] [dict get $difference witness]
}
set lines {}
set pattern 0
set seen [dict create]
foreach failing [dict get $report diagnosis failing] {
    set point [dict get $failing golden]
    if {[regexp {^(.*):data$} $point -> register]} {
        set key "$register D"
    } elseif {[regexp {^(.*):input$} $point -> gate]} {
        set key "$gate ENA"
    } elseif {[regexp {:} $point]} {
        error "eco_diff.tcl: point $point is of a kind that the ECO does not know"
    } elseif {[regexp {^(.*)\.([^.]+)$} $point -> box pin]} {
        set key "$box $pin"
    } else {
        set key "port $point"
    }
    if {![dict exists $seen $key]} {
        lappend lines "changed $key"
        dict set seen $key 1
    }
    foreach {leaf value} [dict get $failing leaves] {
        if {[regexp {^(.*):q$} $leaf -> register]} {
            lappend lines "value $pattern register $register $value"
        } elseif {[regexp {^(.*)\.([^.]+)$} $leaf -> box pin]} {
            lappend lines "value $pattern pin $box $pin $value"
        } else {
            lappend lines "value $pattern port $leaf $value"
        }
    }
    foreach constant [dict get $settings -constant] {
        lassign [split $constant =] input value
        lappend lines "value $pattern port $input $value"
    }
    if {[dict exists $witnesses $point]} {
        foreach {input value} [dict get $witnesses $point] {
            if {[regexp {^(.*):q$} $input -> register]} {
                lappend lines "value $pattern register $register $value"
            } else {
                lappend lines "value $pattern port $input $value"
            }
        }
    }
    incr pattern
}
write_text $out "[join $lines \n]\n"
puts "eco_diff.tcl: [dict size $seen] points differ"
exit $code
