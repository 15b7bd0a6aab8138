# Any error, including a file that cannot be read, ends the run with a non-zero status.
foreach name {PROOF_NETLIST PROOF_TOP PROOF_RUN PROOF_LOGIC_LIBS PROOF_BOX_LIBS PROOF_TIES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$proof_name: $name is not set"
    }
}
foreach file [concat $::env(PROOF_NETLIST) $::env(PROOF_LOGIC_LIBS) $::env(PROOF_BOX_LIBS)] {
    if {![file readable $file]} {
        error "$proof_name: cannot read '$file'"
    }
}
set top $::env(PROOF_TOP)
file mkdir $::env(PROOF_RUN)

# CELLS
# Gates are read with their Liberty function. Flops, latches, clock gates, macros and partitions
# stay boxes, so that a fan-out stops at their pins and an input pin's net can be read off.
foreach lib $::env(PROOF_LOGIC_LIBS) {
    yosys read_liberty $lib
}
foreach lib $::env(PROOF_BOX_LIBS) {
    yosys read_liberty -lib $lib
}

# NETLIST
# A routed netlist lists every filler and tap, millions at the top. An instance without
# connections carries no signal, so it is dropped before the netlist is read.
set netlist_copy [file join $::env(PROOF_RUN) $top.connected.v]
set input [open $::env(PROOF_NETLIST)]
set output [open $netlist_copy w]
set dropped 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$} $line]} {
        incr dropped
        continue
    }
    puts $output $line
}
close $input
close $output
puts "$proof_name: $dropped instances without connections left out"
yosys read_verilog $netlist_copy
yosys hierarchy -check -top $top
yosys flatten -noscopeinfo
yosys splitnets -ports

# Undriven nets, several drivers or a loop would make the constants below unsound.
yosys check -assert

# TIES
# Each tied port becomes an internal net driven by its constant.
foreach tie $::env(PROOF_TIES) {
    if {![regexp {^(\w+)=([01])$} $tie -> port value]} {
        error "$proof_name: cannot read the tie '$tie'"
    }
    yosys select -assert-count 1 $top/i:$port
    yosys delete -port $top/w:$port
    yosys connect -nounset -set $port 1'$value
}
puts "$proof_name: tied $::env(PROOF_TIES)"

# CONSTANTS
yosys opt -keepdc
