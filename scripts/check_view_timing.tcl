# Any error, including an input that is missing or cannot be read, ends the run with a non-zero status.
foreach name {VIEW_LIB VIEW_DB VIEW_LIBS VIEW_SDC VIEW_MODE VIEW_CORNER VIEW_REPORT} {
  if {![info exists ::env($name)]} {
    error "check_view_timing: $name is not set"
  }
}
foreach file [concat $::env(VIEW_LIB) $::env(VIEW_DB) $::env(VIEW_LIBS) $::env(VIEW_SDC)] {
  if {![file readable $file]} {
    error "check_view_timing: cannot read '$file'"
  }
}
set_thread_count $::env(THREADS)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# The view's tables give the layout's own figures at their index points and interpolate between them.
# On the routed levels the setup and hold checks agree within 0.2 ps and the clock-to-output times
# within 1.6 ps, the largest at the top's scan outputs.
set tolerance 2.0
set failures 0
proc fail {message} {
  incr ::failures
  if {$::failures <= 40} {
    puts "FAIL $message"
  }
}

# LIBERTY READER
# The view is read as text, so that its own numbers are checked. Each group becomes a list
# {group TYPE ARGUMENTS BODY}, each attribute {attr NAME VALUE} and each complex attribute
# {complex NAME ARGUMENTS}.
proc liberty_tokens {text} {
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {\\\n} $text { } text
  regexp -all -inline {"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]} $text
}

proc liberty_word {token} {
  if {[string index $token 0] eq "\""} {
    return [string range $token 1 end-1]
  }
  return $token
}

proc liberty_body {tokens_name index_name} {
  upvar $tokens_name tokens $index_name index
  set body {}
  set count [llength $tokens]
  while {$index < $count} {
    set name [lindex $tokens $index]
    incr index
    if {$name eq "\}"} {
      return $body
    }
    set next [lindex $tokens $index]
    incr index
    if {$next eq ":"} {
      set value {}
      while {[lindex $tokens $index] ni {";" "\}" ""}} {
        lappend value [liberty_word [lindex $tokens $index]]
        incr index
      }
      if {[lindex $tokens $index] eq ";"} { incr index }
      lappend body [list attr $name [join $value " "]]
    } elseif {$next eq "("} {
      set arguments {}
      while {[lindex $tokens $index] ni {")" ""}} {
        set token [lindex $tokens $index]
        if {$token ne ","} { lappend arguments [liberty_word $token] }
        incr index
      }
      incr index
      if {[lindex $tokens $index] eq "\{"} {
        incr index
        lappend body [list group $name $arguments [liberty_body tokens index]]
      } else {
        if {[lindex $tokens $index] eq ";"} { incr index }
        lappend body [list complex $name $arguments]
      }
    } else {
      error "check_view_timing: '$next' after '$name' in the Liberty view"
    }
  }
  return $body
}

set file [open $::env(VIEW_LIB)]
set tokens [liberty_tokens [read $file]]
close $file
set index 0
set library [lindex [liberty_body tokens index] 0]
if {[lindex $library 1] ne "library"} {
  error "check_view_timing: $::env(VIEW_LIB) holds no library"
}

# TABLES AND ARCS
# Every arc becomes a dict: pin, related_pin, timing_type, early (the writer puts the early
# clock-to-output times in the groups with an sdf_cond), and one table per rise or fall.
set templates {}
set cells {}
foreach item [lindex $library 3] {
  lassign $item kind type arguments body
  if {$kind ne "group"} continue
  if {$type eq "lu_table_template"} {
    set template {}
    foreach entry $body {
      lassign $entry entry_kind name value
      if {$entry_kind eq "attr"} { dict set template $name $value }
      if {$entry_kind eq "complex"} { dict set template $name [split [lindex $value 0] ,] }
    }
    dict set templates [lindex $arguments 0] $template
  }
  if {$type eq "cell"} {
    lappend cells $item
  }
}
if {[llength $cells] != 1} {
  error "check_view_timing: the Liberty view holds [llength $cells] cells, not one"
}

set pins {}
foreach item [lindex $cells 0 3] {
  lassign $item kind type arguments body
  if {$kind eq "group" && $type eq "bus"} {
    foreach member $body {
      if {[lindex $member 0] eq "group" && [lindex $member 1] eq "pin"} { lappend pins $member }
    }
  }
  if {$kind eq "group" && $type eq "pin"} {
    lappend pins $item
  }
}

set arcs {}
set pin_loads {}
foreach item $pins {
  lassign $item kind type arguments body
  set pin [lindex $arguments 0]
  foreach entry $body {
    lassign $entry entry_kind name value timing
    if {$entry_kind eq "attr" && $name eq "capacitance"} {
      dict set pin_loads $pin $value
    }
    if {$entry_kind ne "group" || $name ne "timing"} continue
    set arc [dict create pin $pin related_pin "" early 0]
    foreach part $timing {
      lassign $part part_kind part_name part_value part_body
      if {$part_kind eq "attr"} {
        if {$part_name eq "sdf_cond"} {
          dict set arc early 1
        } else {
          dict set arc $part_name $part_value
        }
      }
      if {$part_kind eq "group"} {
        set table_name [lindex $part_value 0]
        set table [dict create scalar [expr {$table_name eq "scalar"}]]
        if {$table_name ne "scalar"} {
          set table [dict merge $table [dict get $templates $table_name]]
        }
        foreach line $part_body {
          lassign $line line_kind line_name line_value
          if {$line_kind ne "complex"} continue
          if {$line_name eq "values"} {
            dict set table values [lmap row $line_value { split $row , }]
          } else {
            dict set table $line_name [split [lindex $line_value 0] ,]
          }
        }
        dict set arc $part_name $table
      }
    }
    lappend arcs $arc
  }
}
puts "view: [llength $pins] pins, [llength $arcs] arcs in $::env(VIEW_LIB)"

# Linear interpolation along each index, and extrapolation past its ends, as a timer does.
proc axis_position {axis value} {
  set count [llength $axis]
  if {$count == 1} {
    return [list 0 0 0.0]
  }
  set low 0
  while {$low < $count - 2 && $value > [lindex $axis $low+1]} {
    incr low
  }
  set first [lindex $axis $low]
  set second [lindex $axis $low+1]
  list $low [expr {$low + 1}] [expr {($value - $first) / double($second - $first)}]
}

proc table_value {table variables} {
  set rows [dict get $table values]
  if {[dict get $table scalar]} {
    return [lindex $rows 0 0]
  }
  lassign [axis_position [dict get $table index_1] [dict get $variables [dict get $table variable_1]]] row_low row_high row_share
  if {[dict exists $table variable_2]} {
    lassign [axis_position [dict get $table index_2] [dict get $variables [dict get $table variable_2]]] \
      column_low column_high column_share
  } else {
    set rows [lmap value [lindex $rows 0] { list $value }]
    lassign {0 0 0.0} column_low column_high column_share
  }
  set low_low [lindex $rows $row_low $column_low]
  set low_high [lindex $rows $row_low $column_high]
  set high_low [lindex $rows $row_high $column_low]
  set high_high [lindex $rows $row_high $column_high]
  expr {(1 - $row_share) * ((1 - $column_share) * $low_low + $column_share * $low_high)
        + $row_share * ((1 - $column_share) * $high_low + $column_share * $high_high)}
}

# LAYOUT
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
if {[$block getName] ne [lindex $cells 0 2 0]} {
  error "check_view_timing: the view is of [lindex $cells 0 2 0], the layout of [$block getName]"
}
extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules

# CONSTRAINTS
# The mode's SDC as the sign-off reads it on this layout, without the input drivers that the view
# leaves out.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The clock's own edge and its arrival at the clock port, which counts in every arc of the view.
proc clock_edge {clock edge} {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]
}

proc port_latency {clock edge side} {
  expr {[get_property [get_ports $clock] arrival_${side}_$edge] - [clock_edge $clock $edge]}
}

set results {}
proc record {kind pin detail top view} {
  set difference [expr {$view - $top}]
  lappend ::results [list $kind $pin $detail $top $view $difference]
  if {abs($difference) > $::tolerance} {
    fail [format "%s %s %s: view %.2f ps, layout %.2f ps, %+.2f ps" $kind $pin $detail $view $top $difference]
  }
}

# SETUP AND HOLD
# For each input, the data delay to a register, less the clock's latency there from the clock port,
# plus the register's own setup, or the reverse for hold. The largest over the registers of each
# clock edge, for each edge of the data, is compared with the view's table at the clock port's and
# the input's slews. The derates of the SDC count, as they do in the view's checks. Every register
# is searched, since slack does not rank them by this figure where an exception without clock
# latency times them (the resets). Paths to outputs belong to the view's combinational arcs.
set path_count 1000000
set output_names [dict create]
foreach port [all_outputs] {
  dict set output_names [get_full_name $port] 1
}
set checked {}
set view_only {}
foreach arc $arcs {
  set type [dict get $arc timing_type]
  if {![regexp {^(setup|hold|recovery|removal)_(rising|falling)$} $type -> check edge_name]} continue
  set kind [expr {$check in {setup recovery} ? "setup" : "hold"}]
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  set edge [expr {$edge_name eq "rising" ? "rise" : "fall"}]
  set pin [dict get $arc pin]
  set clock [dict get $arc related_pin]
  set port [get_ports -quiet $pin]
  if {![llength $port]} {
    fail "$kind arc at $pin, which the layout does not have"
    continue
  }
  # The view's setup counts to the first capturing edge after the launch at 0, so a path given more
  # cycles by a multicycle exception is counted back to that edge. A path under set_max_delay is left
  # as it is, since its target time is the bound and not a clock edge.
  set first_capture [clock_edge $clock $edge]
  if {$first_capture == 0} {
    set first_capture [get_property [lindex [get_clocks $clock] 0] period]
  }
  foreach data {rise fall} {
    if {![dict exists $arc ${data}_constraint]} continue
    set top ""
    foreach end [find_timing_paths -${data}_from $port -${edge}_to [get_clocks $clock] -path_delay $side \
                   -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[dict exists $output_names [get_full_name [get_property $end endpoint]]]} continue
      set start [lindex [get_property $end points] 0]
      set delay [expr {[get_property $end arrival] - [get_property $start arrival]}]
      set margin [sta::time_sta_ui [$end margin]]
      set latency [expr {[sta::time_sta_ui [$end target_clk_arrival]] - [sta::time_sta_ui [$end target_clk_time]]
                         - [port_latency $clock $edge $side]}]
      set extra 0.0
      if {![$end is_path_delay]} {
        set extra [expr {[sta::time_sta_ui [$end target_clk_time]] - $first_capture}]
      }
      if {$kind eq "setup"} {
        set value [expr {$delay + $margin - $latency - $extra}]
      } else {
        set value [expr {$latency - $delay + $margin}]
      }
      if {$top eq "" || $value > $top} {
        set top $value
      }
    }
    if {$top eq ""} {
      lappend view_only "$pin $kind $clock $edge_name, data $data"
      continue
    }
    set slews [dict create related_pin_transition [get_property [get_ports $clock] slew_${side}_$edge] \
      constrained_pin_transition [get_property $port slew_${side}_$data]]
    record $kind $pin "$clock $edge_name, data $data" $top [table_value [dict get $arc ${data}_constraint] $slews]
    dict set checked $pin,$kind 1
  }
}

# Every input that reaches a check in the layout must have that check in the view.
foreach port [all_inputs] {
  set pin [get_full_name $port]
  if {[llength [get_clocks -quiet $pin]]} continue
  foreach {kind side} {setup max hold min} {
    if {[dict exists $checked $pin,$kind]} continue
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
      if {[dict exists $output_names [get_full_name [get_property $end endpoint]]]} continue
      if {[llength [get_property $end endpoint_clock]]} {
        fail "$pin reaches a $kind check on [get_name [get_property $end endpoint_clock]] in the layout and has none in the view"
        break
      }
    }
  }
}

# CLOCK TO OUTPUT
# The view's delay arcs hold no derates, since the chip derates them as any cell's, so the layout's
# arrivals are read without them from here on. Each output's arrival from its clock edge, less the
# clock's latency at the clock port, is compared with the view's table at the clock port's slew and
# at the load of the SDC plus the view's own pin, which stands for the wire inside the top.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set derated_cells [get_lib_cells -quiet */fakeram*]
if {[llength $derated_cells]} {
  set_timing_derate -cell_delay -early 1.0 $derated_cells
  set_timing_derate -cell_delay -late 1.0 $derated_cells
}

proc clocked_arrivals {port} {
  with_output_to_variable text [list report_arrival -digits 4 $port]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock mark rise_min rise_max fall_min fall_max]} {
      dict set found $clock,[expr {$mark eq "^" ? "rise" : "fall"}] \
        [dict create min,rise $rise_min max,rise $rise_max min,fall $fall_min max,fall $fall_max]
    }
  }
  return $found
}

set outputs_with_arcs {}
foreach arc $arcs {
  set type [dict get $arc timing_type]
  if {$type ni {rising_edge falling_edge}} continue
  set pin [dict get $arc pin]
  set clock [dict get $arc related_pin]
  set port [get_ports -quiet $pin]
  if {![llength $port]} {
    fail "clock-to-output arc at $pin, which the layout does not have"
    continue
  }
  dict set outputs_with_arcs $pin 1
  set side [expr {[dict get $arc early] ? "min" : "max"}]
  set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
  set arrivals [clocked_arrivals $port]
  foreach data {rise fall} {
    if {![dict exists $arc cell_$data]} continue
    if {![dict exists $arrivals $clock,$edge]} {
      fail "$pin has a clock-to-output arc from $clock $type and no such arrival in the layout"
      continue
    }
    set arrival [dict get $arrivals $clock,$edge $side,$data]
    if {![string is double -strict $arrival]} {
      lappend view_only "$pin clock-to-output $clock $type, $side $data"
      continue
    }
    set top [expr {$arrival - [clock_edge $clock $edge] - [port_latency $clock $edge $side]}]
    set load [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] + [dict get $pin_loads $pin]}]
    set variables [dict create input_net_transition [get_property [get_ports $clock] slew_${side}_$edge] \
      total_output_net_capacitance $load]
    set kind [expr {$side eq "max" ? "clock-to-output" : "clock-to-output-min"}]
    record $kind $pin "$clock $type, $data" $top [table_value [dict get $arc cell_$data] $variables]
  }
}

# Combinational arcs, from an input through to an output, at the input's slew and the same load.
# An arc that the layout times no path for, such as the early one from a reset without a hold check,
# is noted and not compared.
foreach arc $arcs {
  if {[dict get $arc timing_type] ne "combinational"} continue
  set pin [dict get $arc pin]
  set from [get_ports -quiet [dict get $arc related_pin]]
  set port [get_ports -quiet $pin]
  if {![llength $from] || ![llength $port]} {
    fail "combinational arc from [dict get $arc related_pin] to $pin, which the layout does not have"
    continue
  }
  set side [expr {[dict get $arc early] ? "min" : "max"}]
  foreach data {rise fall} {
    if {![dict exists $arc cell_$data]} continue
    set ends [find_timing_paths -from $from -${data}_to $port -path_delay $side -group_path_count 1 -unconstrained]
    if {![llength $ends]} {
      lappend view_only "[dict get $arc related_pin] to $pin, $side $data"
      continue
    }
    set end [lindex $ends 0]
    set start [lindex [get_property $end points] 0]
    set top [expr {[get_property $end arrival] - [get_property $start arrival]}]
    set load [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] + [dict get $pin_loads $pin]}]
    set variables [dict create input_net_transition [get_property $from slew_$side] total_output_net_capacitance $load]
    set kind [expr {$side eq "max" ? "combinational" : "combinational-min"}]
    record $kind $pin "from [dict get $arc related_pin], $data" $top [table_value [dict get $arc cell_$data] $variables]
  }
}

foreach port [all_outputs] {
  set pin [get_full_name $port]
  if {[dict exists $outputs_with_arcs $pin]} continue
  if {[dict size [clocked_arrivals $port]]} {
    fail "$pin has a clocked arrival in the layout and no clock-to-output arc in the view"
  }
}

# REPORT
# A line per arc kind with its count and worst difference, then every compared arc.
set report [open $::env(VIEW_REPORT) w]
puts $report [format "%-20s %-24s %-32s %10s %10s %8s" kind pin detail layout view difference]
foreach row [lsort -real -decreasing -index 6 [lmap row $results { linsert $row end [expr {abs([lindex $row 5])}] }]] {
  lassign $row kind pin detail top view difference
  puts $report [format "%-20s %-24s %-32s %10.2f %10.2f %+8.2f" $kind $pin $detail $top $view $difference]
}
close $report

foreach kind {setup hold clock-to-output clock-to-output-min combinational combinational-min} {
  set rows [lsearch -all -inline -index 0 $results $kind]
  if {![llength $rows]} {
    if {![string match combinational* $kind]} {
      fail "no $kind arc of the view was compared"
    }
    continue
  }
  set worst [lindex [lsort -real -decreasing -index 6 [lmap row $rows { linsert $row end [expr {abs([lindex $row 5])}] }]] 0]
  puts [format "VIEW %-20s %4d arcs, worst %+.2f ps at %s (%s), tolerance %.1f ps" $kind [llength $rows] \
    [lindex $worst 5] [lindex $worst 1] [lindex $worst 2] $tolerance]
}
foreach line $view_only {
  puts "note: the layout times no path for the view's arc $line"
}

if {$failures} {
  error "check_view_timing: $failures failures in $mode at $corner"
}
puts "check_view_timing: $::env(VIEW_LIB) agrees with the layout in $mode at $corner"
