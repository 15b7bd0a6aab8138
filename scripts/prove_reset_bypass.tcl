set proof_name prove_reset_bypass
source [file join [file dirname [info script]] proof_netlist.tcl]
set run $::env(PROOF_RUN)

# The reset port and the first registers it may reach: rst_n and rst_q in the partition.
set reset_port rst_n
set first rst_q
if {[info exists ::env(PROOF_RESET_PORT)]} { set reset_port $::env(PROOF_RESET_PORT) }
if {[info exists ::env(PROOF_RESET_FIRST)]} { set first $::env(PROOF_RESET_FIRST) }

# FAN-OUT
# The cone holds the gates and nets that rst_n still reaches through gates once the ties are
# propagated. Its ends are the box pins on its nets and the output ports among them.
yosys select -assert-count 1 $top/i:$reset_port
yosys select -set cone $top/w:$reset_port %coe*
yosys select -set cone_nets @cone w:* %i
yosys select -set ends @cone_nets %co1 @cone %d
yosys select -set end_nets @ends %ci1 @cone_nets %i
yosys select -set end_ports @cone_nets o:* %i
set first_cells {}
foreach name $first { lappend first_cells c:$name* }
yosys select -set kept_net @ends {*}$first_cells {*}[lrepeat [expr {[llength $first] - 1}] %u] %i %ci1:+\[D\] @end_nets %i
yosys select -set check_nets @end_nets @kept_net %d
yosys tee -q -o $run/cone_nets.txt select -list @cone_nets
yosys tee -q -o $run/ends.il dump @ends
yosys tee -q -o $run/end_ports.txt select -list @end_ports
yosys tee -q -o $run/kept_net.txt select -list @kept_net

proc read_names {file} {
    global top
    set names {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[string match $top/* $line]} { lappend names [string range $line [string length $top/] end] }
    }
    close $channel
    return $names
}
set cone_nets [dict create]
foreach net [read_names $run/cone_nets.txt] { dict set cone_nets $net 1 }
set kept_net [read_names $run/kept_net.txt]
set end_ports [read_names $run/end_ports.txt]

# ENDS
# A box pin is reached when its net is in the cone. The D pin of rst_q, the boundary register of
# the reset, is the one end that may take rst_n.
set kept {}
set reached [dict create]
set direct {}
set cell ""
set channel [open $run/ends.il]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*cell\s+\\?(\S+)\s+\\?(\S+)} $line -> type cell]} continue
    if {![regexp {^\s*connect\s+\\(\S+)\s+(.+)$} $line -> pin signal] || [regexp {^\d+'[01xz]+$} $signal]} continue

    # A bus pin of a block connects a list of nets, the most significant bit first.
    if {[regexp {^\{\s*(.*?)\s*\}$} $signal -> items]} {
        set items [regexp -all -inline {\S+} $items]
        set bits [llength $items]
        set pins {}
        for {set i 0} {$i < $bits} {incr i} { lappend pins "$pin\[[expr {$bits - 1 - $i}]\]" [lindex $items $i] }
    } else {
        set pins [list $pin $signal]
    }
    foreach {bit_pin bit} $pins {
        if {[regexp {^\d+'[01xz]+$} $bit]} continue
        if {![regexp {^\\?(\S+)$} $bit -> net]} {
            error "$proof_name: cannot read the net '$bit' on $cell/$bit_pin"
        }
        if {![dict exists $cone_nets $net]} continue
        set first_register 0
        foreach name $first { if {[string match $name* $cell]} { set first_register 1 } }
        if {$first_register && $bit_pin eq "D"} {
            lappend kept $cell/$bit_pin
        } elseif {$net eq $reset_port || $net in $kept_net} {
            lappend direct "$cell/$bit_pin ($type)"
        } else {
            dict lappend reached $net "$cell/$bit_pin ($type)"
        }
    }
}
close $channel
foreach port $end_ports { dict lappend reached $port "port $port" }
puts "$proof_name: $reset_port reaches [dict size $cone_nets] nets through gates, [llength $kept] D pins of [join $first {, }] and\
    [llength [concat {*}[dict values $reached]]] other pins on [dict size $reached] nets"

# FUNCTION
# A gate net may reach a pin and still not depend on rst_n, as where synthesis folded the
# bypass multiplexer into a register's reset term. Every other reached net is compared between a
# copy with rst_n at 0 and a copy with rst_n at 1, with the boxes' outputs and the other inputs
# shared, and must come out equal.
yosys delete -port $top/o:* @end_ports %d
yosys expose @check_nets
yosys delete $top/t:* $top/t:\$* %d
yosys setundef -undriven -expose
yosys opt_clean -purge
foreach {copy value} {low 0 high 1} {
    yosys copy $top $copy
    yosys cd $copy
    yosys delete -port w:$reset_port
    yosys connect -nounset -set $reset_port 1'$value
    yosys cd ..
    yosys rename -hide $copy/w:*
}
yosys equiv_make low high equiv
yosys hierarchy -top equiv
yosys select -assert-count [dict size $reached] equiv/t:\$equiv
yosys opt_merge
yosys equiv_simple
yosys tee -q -o $run/equiv_status.txt equiv_status
set dependent {}
set channel [open $run/equiv_status.txt]
set status [read $channel]
close $channel
foreach line [split $status "\n"] {
    if {[regexp {^\s*Unproven \$equiv \S+: \\(\S+)_gold \\} $line -> net]} {
        lappend dependent {*}[dict get $reached $net]
    }
}
if {[dict size $reached] && ![string match "*Equivalence successfully proven!*" $status] && ![llength $dependent]} {
    lappend dependent "a net that the comparison left unproven"
}

# VERDICT
foreach end $direct {
    puts "FAIL $end takes $reset_port directly, which only [join $first {, }] may"
}
foreach end $dependent {
    puts "FAIL $end depends on $reset_port"
}
if {[llength $kept] != [llength $first]} {
    puts "FAIL $reset_port reaches [llength $kept] D pins of [join $first {, }], not [llength $first]"
}
if {[llength $direct] || [llength $dependent] || [llength $kept] != [llength $first]} {
    puts "FAIL $reset_port reaches [expr {[llength $direct] + [llength $dependent]}] register, macro or port pins besides\
        the D pins of [join $first {, }]"
    exit 1
}
puts "ok $reset_port reaches only [join $kept]; the other [llength [concat {*}[dict values $reached]]] pins in its cone do not\
    depend on it"
