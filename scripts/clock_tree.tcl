set flat_session_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set insertion_limits [require CLOCK_INSERTION_LIMITS]
set skew_limit [require CLOCK_SKEW_LIMIT]
set crossings {clk_core clk_half clk_half clk_core clk_core clk_qtr clk_qtr clk_core}
if {$stage eq "placed"} {
  set label "DEVELOPMENT RUN on placed netlists without parasitics or a clock tree, not a sign-off figure"
}
set lines [lreplace $lines 0 0 "clock tree, mode $mode, corner $corner: $label"]

# NOMINAL DELAYS
# The tree is measured at the corner's own delays. The SDC's derates and
# uncertainty are timing margins, not part of the tree, so they are removed.
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# INSERTION DELAY
set sinks [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $gates -filter "is_clock==1"]]
set latest {}
set arrivals {}
set count {}
set unclocked {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || $arrival eq "-INF"} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set name [get_full_name $pin]
  dict set arrivals $name [list $clock $arrival]
  dict incr count $clock
  if {![dict exists $latest $clock] || $arrival > [lindex [dict get $latest $clock] 0]} {
    dict set latest $clock [list $arrival $name]
  }
}

set root [sta::get_port_pin_error port [get_ports clk_core]]
set root_arrival [get_property $root arrival_max_rise]
lappend lines [format "clk_core pin arrival %.1f ps, with the SDC's driving cell" $root_arrival]
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] clock pins see no rising edge of exactly one clock, first [lrange $unclocked 0 4]"
}
dict for {clock limit} $insertion_limits {
  if {![dict exists $latest $clock]} {
    lappend failures "$clock reaches no flop, SRAM or gate"
    continue
  }
  lassign [dict get $latest $clock] arrival pin
  set insertion [expr {$arrival - $root_arrival}]
  lappend lines [format "insertion %-15s %7.1f ps  limit %5.1f ps  sinks %6d  latest %s" \
    $clock $insertion $limit [dict get $count $clock] $pin]
  if {$insertion > $limit} {
    lappend failures [format "insertion delay of %s is %.1f ps, limit %.1f ps" $clock $insertion $limit]
  }
}

# SKEW WITHIN EACH CLOCK
# Clock gates sit near the roots by design, so their enable checks are not
# launch and capture pairs of the tree. The skew report takes disabled
# checks too, so the enables are disconnected in this session instead, as
# the test enables were above.
foreach pin [get_pins -quiet -of_objects $gates -filter "name==ENA"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    disconnect_pin $net $pin
  }
}

# report_clock_skew -clocks fails in this OpenSTA build, so every clock is
# reported and the sections are read by name.
sta::redirect_string_begin
report_clock_skew -setup -digits 1
set report [sta::redirect_string_end]
set number {(-?[0-9.]+)}
set skews {}
set clock ""
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line eq "--------------"} continue
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    dict set skews $clock {}
  } elseif {$clock eq ""} {
    fail "unparsed line in the skew report: $line"
  } elseif {$line eq "No launch/capture paths found."} {
    dict set skews $clock none
  } elseif {[regexp "^$number (source|target) latency (\\S+) \[\\^v\]\$" $line -> value end pin]} {
    dict set skews $clock $end [list $value $pin]
  } elseif {[regexp "^$number CRPR\$" $line -> value]} {
    dict set skews $clock crpr $value
  } elseif {[regexp "^$number setup skew\$" $line -> value]} {
    dict set skews $clock skew $value
  } else {
    fail "unparsed line in the skew report: $line"
  }
}
foreach clock [dict keys $insertion_limits] {
  if {![dict exists $skews $clock] || [dict get $skews $clock] eq "none"} {
    lappend failures "no launch and capture pairs of $clock"
    continue
  }
  set found [dict get $skews $clock]
  foreach key {source target crpr skew} {
    if {![dict exists $found $key]} {
      fail "the skew report of $clock has no $key line"
    }
  }
  set skew [expr {abs([dict get $found skew])}]
  lappend lines [format "skew %-20s %7.1f ps  limit %5.1f ps  %s %s -> %s %s, CRPR %s" \
    $clock $skew $skew_limit {*}[dict get $found source] {*}[dict get $found target] [dict get $found crpr]]
  if {$skew > $skew_limit} {
    lappend failures [format "skew within %s is %.1f ps, limit %.1f ps" $clock $skew $skew_limit]
  }
}

# SKEW BETWEEN EXCHANGING CLOCKS
# The timing paths between two trees give the capturing pins, and every
# flop or SRAM of the launching tree in their fan-in makes a pair. Arrivals
# come from the table above, because OpenSTA crashes on an arrival query
# once paths have been enumerated.
set path_cap 10000000
foreach {from to} $crossings {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count $path_cap -endpoint_path_count 1]
  if {[llength $ends] >= $path_cap} {
    fail "$path_cap or more endpoints from $from to $to, so not every pair is measured"
  }
  set pairs 0
  set worst ""
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    if {[get_property $endpoint is_port]} continue
    set capture [get_full_name [get_property $end endpoint_clock_pin]]
    if {![dict exists $arrivals $capture]} {
      fail "$capture captures from $from but is no measured clock pin"
    }
    set capture_arrival [lindex [dict get $arrivals $capture] 1]
    foreach start [get_fanin -to $endpoint -flat -startpoints_only -trace_arcs enabled] {
      set launch [get_full_name $start]
      if {![dict exists $arrivals $launch]} continue
      lassign [dict get $arrivals $launch] clock launch_arrival
      if {$clock ne $from} continue
      incr pairs
      set skew [expr {abs($capture_arrival - $launch_arrival)}]
      if {$worst eq "" || $skew > [lindex $worst 0]} {
        set worst [list $skew $launch $launch_arrival $capture $capture_arrival]
      }
    }
  }
  if {!$pairs} {
    lappend failures "no flops exchange data from $from to $to"
    continue
  }
  lassign $worst skew launch launch_arrival capture capture_arrival
  lappend lines [format "skew %-8s to %-8s %7.1f ps  limit %5.1f ps  pairs %6d  %s %.1f -> %s %.1f" \
    $from $to $skew $skew_limit $pairs $launch $launch_arrival $capture $capture_arrival]
  if {$skew > $skew_limit} {
    lappend failures [format "skew from %s to %s is %.1f ps, limit %.1f ps" $from $to $skew $skew_limit]
  }
}

report_clock_latency -digits 1 > $out_dir/clock_latency.txt
log_end

set failures [concat $failures [tool_messages $session_log]]
write_summary $out_dir/summary.txt $lines $failures
exit [expr {[llength $failures] > 0}]
