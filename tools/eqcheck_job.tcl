# OPTIONS
set settings [dict create -run "" -top "" -reference "" -netlist "" -hints "" -threads 4 -budget 1500 \
    -control-rule on -lib {} -view {} -clock {} -constant {} -remove-port {} -tie-pin {} -ignore-cell {}]
set lists {-lib -view -clock -constant -remove-port -tie-pin -ignore-cell}
foreach {key value} $argv {
    if {![dict exists $settings $key]} { error "eqcheck_job.tcl: unknown option $key" }
    if {$key in $lists} { dict lappend settings $key $value } else { dict set settings $key $value }
}
foreach key {-run -top -reference -netlist} {
    if {[dict get $settings $key] eq ""} { error "eqcheck_job.tcl: $key is required" }
}
set top [dict get $settings -top]

# The checker refuses a path through a symbolic link, and the build folder is one.
proc real_path {path} {
    return [exec readlink -f $path]
}

proc quoted {items} {
    set words {}
    foreach item $items { lappend words '$item' }
    return "\[[join $words {, }]\]"
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# RUN FOLDER
# The checker runs in the run folder and refuses inputs that lie in it, so they go one folder below.
set run [dict get $settings -run]
file delete -force $run
file mkdir $run/in
set run [real_path $run]

# REFERENCE
set reference [file tail [dict get $settings -reference]]
file copy [real_path [dict get $settings -reference]] $run/in/$reference
file copy [real_path [dict get $settings -reference].boxes] $run/in/$reference.boxes

# NETLIST
# Ports that the layout drives and the RTL ties off, such as the scan outputs, become plain wires
# of the top module in this copy, since the reference leaves them out.
set channel [open [dict get $settings -netlist] r]
set text [read $channel]
close $channel
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $text -> ports]} {
    error "eqcheck_job.tcl: no module $top in [dict get $settings -netlist]"
}
set end [string first endmodule $text [lindex $ports 1]]
if {$end < 0} { error "eqcheck_job.tcl: module $top has no end" }
set head [string range $text 0 [expr {[lindex $ports 0] - 1}]]
set port_list [string range $text {*}$ports]
set body [string range $text [expr {[lindex $ports 1] + 1}] [expr {$end - 1}]]
set tail [string range $text $end end]
foreach port [dict get $settings -remove-port] {
    set kept {}
    foreach name [split $port_list ,] {
        if {[string trim $name] ne $port} { lappend kept $name }
    }
    if {[llength $kept] == [llength [split $port_list ,]]} {
        error "eqcheck_job.tcl: $top has no port $port"
    }
    set port_list [join $kept ,]
    if {![regsub -line "^(\\s*)output(\\s+(\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;)" $body {\1wire\2} body]} {
        error "eqcheck_job.tcl: no output declaration of $port"
    }
}

# Box input pins that the layout drives and the RTL ties low, such as the partitions' scan inputs,
# are tied low in this copy too. Each is given as CELL:PIN and must be found on every instance.
foreach tie [dict get $settings -tie-pin] {
    lassign [split $tie :] cell pin
    set instances [regexp -all -inline -indices -line "^\\s*$cell\\s+\[^\\s(\]+\\s*\\(" $body]
    if {![llength $instances]} { error "eqcheck_job.tcl: no instance of $cell in $top" }
    foreach instance [lreverse $instances] {
        set start [lindex $instance 1]
        set close [string first ");" $body $start]
        if {![regexp -indices -start $start "\\.$pin\\((\[^()\]*)\\)" $body -> connection]
                || [lindex $connection 0] > $close} {
            error "eqcheck_job.tcl: an instance of $cell has no pin $pin"
        }
        set nets [string trim [string range $body {*}$connection] " \n{}"]
        if {$nets eq "" || [string match {*:*} $nets]} {
            error "eqcheck_job.tcl: $cell pin $pin is open or takes a bus slice"
        }
        set zeros [lrepeat [llength [split $nets ,]] "1'b0"]
        set body [string replace $body {*}$connection "{[join $zeros {, }]}"]
    }
}

set netlist [file rootname [file tail [dict get $settings -netlist]]].v
write_text $run/in/$netlist $head$port_list$body$tail

# Physical cells, such as taps and fillers, have no function and are named by pattern.
set masters {}
foreach {-> master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+[^\s(]+\s*\(} $body] {
    dict set masters $master 1
}
set ignored {}
foreach pattern [dict get $settings -ignore-cell] {
    foreach master [dict keys $masters] {
        if {[string match $pattern $master]} { lappend ignored $master }
    }
}

# LIBRARIES
# The kit's libraries are read where they lie, and views that the flow writes are copied in.
set libraries {}
foreach library [dict get $settings -lib] {
    lappend libraries [real_path $library]
}
foreach view [dict get $settings -view] {
    file mkdir $run/in/views
    file copy [real_path $view] $run/in/views/[file tail $view]
    lappend libraries in/views/[file tail $view]
}

# HINTS
set hints {}
if {[dict get $settings -hints] ne ""} {
    file copy [real_path [dict get $settings -hints]] $run/in/hints
    lappend hints in/hints
}

# JOB
set job {}
lappend job "input_paths:"
lappend job "  - [quoted [list in/$reference in/$reference.boxes]]"
lappend job "  - [quoted [list in/$netlist in/$reference.boxes]]"
lappend job "verilog_design1_top: $top"
lappend job "verilog_design2_top: $top"
lappend job "liberty_files: [quoted $libraries]"
lappend job "mode: replace"
lappend job "golden_x: free"
lappend job "coarse_cells: true"
lappend job "clock: [quoted [dict get $settings -clock]]"
if {[llength [dict get $settings -constant]]} {
    set pairs {}
    foreach constant [dict get $settings -constant] {
        lassign [split $constant =] name value
        lappend pairs "$name: $value"
    }
    lappend job "constants: {[join $pairs {, }]}"
}
if {[llength $ignored]} {
    lappend job "ignored_cells: [quoted [lsort $ignored]]"
}
if {[dict get $settings -control-rule] eq "off"} {
    lappend job "control_rule: off"
}
if {[llength $hints]} {
    lappend job "hints: [quoted $hints]"
}
lappend job "threads: [dict get $settings -threads]"
lappend job "budget_wall_s: [dict get $settings -budget]"
lappend job "report_json: report.json"
lappend job "log_file: eqcheck.log"
write_text $run/job.yaml "[join $job \n]\n"
puts "job $run/job.yaml: $top, [llength $ignored] physical cell types ignored"
