proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc require {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

# Every warning or error in the session log that is not suppressed counts.
proc tool_messages {log} {
  set file [open $log]
  set messages [lsearch -all -inline -regexp [split [read $file] "\n"] {^(Warning|Error)}]
  close $file
  if {![llength $messages]} {
    return {}
  }
  return [concat [list "[llength $messages] tool messages in $log"] \
    [lmap line [lrange $messages 0 9] { string cat "tool message: " $line }]]
}

proc partition_of {pin} {
  return [expr {[regexp {^(u_port\d+)/} $pin -> name] ? $name : "top"}]
}

proc write_summary {file lines failures} {
  set summary [open $file w]
  puts $summary [join $lines "\n"]
  foreach failure $failures {
    puts $summary "FAIL $failure"
  }
  puts $summary [expr {[llength $failures] ? "FAIL" : "PASS"}]
  close $summary
  set summary [open $file]
  puts -nonewline [read $summary]
  close $summary
}

# INPUTS
set corner [require FLAT_CORNER]
set mode [require FLAT_MODE]
set stage [require FLAT_STAGE]
set out_dir [require FLAT_OUT]
set libs [require FLAT_LIBS]
set sdc_files [require FLAT_SDC]
set top_netlist [require FLAT_TOP_NETLIST]
set partition_netlist [require FLAT_PARTITION_NETLIST]
set partitions {u_port0 u_port1 u_port2 u_port3}

# A routed run reads parasitics and propagates the clocks. A placed run has
# neither and serves only while the routed databases are missing.
switch $stage {
  routed {
    set top_spef [require FLAT_TOP_SPEF]
    set partition_spef [require FLAT_PARTITION_SPEF]
    set unannotated_limit [require FLAT_UNANNOTATED_LIMIT]
    set inputs [concat $libs $sdc_files $top_netlist $partition_netlist $top_spef $partition_spef]
    set label "routed netlists with SPEF, propagated clocks"
  }
  placed {
    set inputs [concat $libs $sdc_files $top_netlist $partition_netlist]
    set label "DEVELOPMENT RUN on placed netlists without parasitics, ideal clocks, not a sign-off figure"
  }
  default {
    fail "FLAT_STAGE is $stage, not routed or placed"
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

file mkdir $out_dir
set session_log $out_dir/session.log
log_begin $session_log

# DESIGN
# The kit's Liberty has timing groups on output pins, which OpenSTA drops.
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design corner_turn

foreach name $partitions {
  set instance [get_cells -quiet $name]
  if {$instance eq ""} {
    fail "$name is missing from $top_netlist"
  }
  if {[get_property $instance ref_name] ne "ingress_port" || ![get_property $instance is_hierarchical]} {
    fail "$name is not linked to the ingress_port netlist"
  }
}

# PARASITICS
if {$stage eq "routed"} {
  foreach name $partitions {
    read_spef -path $name $partition_spef
  }
  read_spef $top_spef
}

# CLOCK GATES
# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, which leaves every gated register untimed in shift. The test
# enables are cut from scan_mode and held at 0, so the gates pass the clock
# in shift as they do in func.
set gates [get_cells -quiet -hierarchical -filter "is_clock_gate==1" *]
set test_enables [get_pins -quiet -of_objects $gates -filter "name==SE"]
foreach pin $test_enables {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    disconnect_pin $net $pin
  }
}

# CONSTRAINTS
# The SDC's port budgets follow the tree once it is built.
set ::clock_tree_built [expr {$stage eq "routed"}]
foreach sdc $sdc_files {
  read_sdc $sdc
}
if {[llength $test_enables]} {
  set_case_analysis 0 $test_enables
}
if {$stage eq "routed"} {
  set_propagated_clock [all_clocks]
}

# CLOCKED REGISTERS
set lines [list "flat timing, mode $mode, corner $corner: $label"]
set failures {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin arrival_max_rise] eq "-INF"} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] register clock pins get no rising clock edge, first [lrange $unclocked 0 4]"
}

# ANNOTATION
# OpenSTA joins the two levels' parasitics at the partition pins, but its
# annotation report still lists a net that crosses a partition edge as
# partly unannotated. Such a driver is counted apart when every load that
# the report names lies on the other side of the edge.
if {$stage eq "routed"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set file [open $out_dir/annotation.txt w]
  puts $file $report
  close $file

  set counts {}
  set drivers {}
  set loads {}
  foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set counts $section $count
    } elseif {[dict size $counts] && [regexp {^ (\S+)$} $line -> driver]} {
      lappend drivers [list $section $driver]
      dict set loads $driver {}
    } elseif {[dict size $counts] && $section eq "partially unannotated" && [regexp {^  (\S+)$} $line -> load]} {
      dict lappend loads $driver $load
    } else {
      fail "unparsed line in the annotation report: $line"
    }
  }
  if {[dict size $counts] != 2 || [llength $drivers] != [tcl::mathop::+ {*}[dict values $counts]]} {
    fail "the annotation report does not list the drivers that it counts"
  }

  set boundary 0
  set missing {}
  foreach item $drivers {
    lassign $item section driver
    set crossing [expr {$section eq "partially unannotated" && [llength [dict get $loads $driver]]}]
    foreach load [dict get $loads $driver] {
      if {[partition_of $load] eq [partition_of $driver]} {
        set crossing 0
      }
    }
    if {$crossing} {
      incr boundary
    } else {
      lappend missing "$driver ($section)"
    }
  }
  lappend lines "drivers across a partition edge $boundary, joined at the partition pins"
  lappend lines "drivers without parasitics or with part of them [llength $missing] (limit $unannotated_limit)"
  foreach driver [lrange $missing 0 19] {
    lappend lines "  $driver"
  }
  if {[llength $missing] > $unannotated_limit} {
    lappend failures "[llength $missing] drivers lack parasitics in part or in full, limit $unannotated_limit"
  }
}

if {[info exists flat_session_only]} {
  return
}

# SLACK BY PATH GROUP
set groups 0
foreach group [lsort [sta::path_group_names]] {
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -path_group [list $group] \
      -group_path_count 10000000 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set worst_end [lindex $ends 0]
    set total 0.0
    foreach end $ends {
      set slack [$end slack]
      if {$slack < [$worst_end slack]} {
        set worst_end $end
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    incr groups
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [sta::time_sta_ui [$worst_end slack]]
    lappend lines [format "%-5s %-5s %-5s %-12s endpoints %6d  worst %8.1f ps  total %10.1f ps  at %s" \
      $mode $corner $check $group [llength $ends] $worst [sta::time_sta_ui $total] \
      [get_full_name [$worst_end pin]]]
    if {$worst < 0} {
      lappend failures [format "%s slack of %s is %.1f ps" $check $group $worst]
    }
  }
}
if {!$groups} {
  lappend failures "no constrained paths"
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  > $out_dir/hold_paths.txt
log_end

set failures [concat $failures [tool_messages $session_log]]
write_summary $out_dir/summary.txt $lines $failures
exit [expr {[llength $failures] > 0}]
