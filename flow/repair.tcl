source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl

set mode $::env(REPAIR_MODE)
set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
set table $::env(REPAIR_TABLE)
set routed [expr {$::env(REPAIR_PARASITICS) eq "extracted"}]
# On a globally routed input, the session routes globally again and repairs
# on the global route's parasitics; the detailed route comes after it.
set global [expr {$::env(REPAIR_PARASITICS) eq "global"}]
# On a routed input, a pass may stop at the global route and leave the
# detailed route of its changed nets to the next pass of the same ECO. Each
# detailed route, however small the change, sweeps the whole die in each of
# its first passes (run E03: 36 minutes a pass at 6 threads).
set detailed [expr {!$routed || ![info exists ::env(REPAIR_ROUTE)] || $::env(REPAIR_ROUTE) eq "detailed"}]
# Setup is repaired where the slow corner is loaded, hold as repairs_hold
# allows.
set corners [expr {[info exists ::env(REPAIR_CORNERS)] ? $::env(REPAIR_CORNERS) : {slow fast}}]
set repair_setup [expr {$mode eq "func" && "slow" in $corners}]
set repair_hold [repairs_hold $corners $table]

read_physical_views
read_db $level_dir/$input.odb
read_timing_views $corners
set_cell_limits

# PARASITICS
# A routed input comes with the SPEF that a session of its own extracted,
# since extraction here would drop the router's patches from the database.
if {$routed} {
  foreach corner $corners {
    read_spef -corner $corner $level_dir/$input.spef
  }
  # The routing stage's layers and adjustments, for the incremental global
  # route and the detailed route below.
  set_route_layers
} elseif {$global} {
  set_route_layers
  pin_access
  global_route -congestion_report_file $level_dir/$::env(REPAIR_REPORT)_congestion_global.rpt
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer [setting cts.wire_layer]
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_mode_constraints $mode

set report_name $::env(REPAIR_REPORT)
set report [open $level_dir/${report_name}_before.txt w]
report_slack_summary $report
close $report

# REPAIR
# Each instance's master, place and connections are noted first, so that the
# nets of every new, moved, resized or rewired cell can be routed again.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] $pins]
  }
  return $states
}

# Between two states: every net of a new, moved, resized or removed cell,
# and the old and new nets of every pin that moved to another net.
proc changed_nets {before after} {
  set nets {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend nets {*}[lindex $state 3]
      continue
    }
    set old [dict get $before $name]
    if {$old eq $state} continue
    if {[lrange $old 0 2] ne [lrange $state 0 2]} {
      lappend nets {*}[lindex $state 3] {*}[lindex $old 3]
      continue
    }
    foreach old_net [lindex $old 3] new_net [lindex $state 3] {
      if {$old_net ne $new_net} {
        lappend nets $old_net $new_net
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend nets {*}[lindex $state 3]
    }
  }
  return [lsearch -all -inline -not -exact [lsort -unique $nets] ""]
}

# Each named net is made again under its own name, without wires, so that
# an incremental global route that has started routes it.
proc renew_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    $net rename ${name}_replaced
    set fresh [odb::dbNet_create $block $name]
    foreach iterm [$net getITerms] {
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
  }
}

set setup_margin [setting $table.setup_margin_ps]
set hold_margin [setting $table.hold_margin_ps]
# A hold pass aims the registers that the table names further from the edge,
# from here to the end of its hold repair.
set held_pins [expr {$repair_hold ? [set_hold_uncertainties $table] : {}}]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
# The routed func pass also mends max slew, which the sign-off checks on
# extracted parasitics.
set repair_slew [expr {$routed && $repair_setup}]
set slew_misses [expr {$repair_slew ? [sta::max_slew_violation_count] : 0}]
set needed [expr {($repair_hold && $worst_hold < $hold_margin) || ($repair_setup && $worst_setup < $setup_margin)
  || $slew_misses > 0}]
puts [format "repair: %s at %s, worst setup %.1f ps, worst hold %.1f ps, %d slew misses" $mode $corners \
  $worst_setup $worst_hold $slew_misses]

if {$needed} {
  set before [cell_states]

  # SLEW
  # repair_design stops on RSZ-0074 once the incremental global route has
  # read the routed nets back, so it runs first. The incremental global route
  # then routes only nets made after it started (run E03: two of its nets
  # were left without guides), so each net that repair_design changed is
  # made again under its own name.
  if {$slew_misses > 0} {
    repair_design -max_utilization [setting $table.max_utilization]
  }
  if {$routed} {
    set block [ord::get_db_block]
    set renewed [changed_nets $before [cell_states]]
    global_route -start_incremental
    renew_nets $renewed
  }

  # TIMING
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
      -max_utilization [setting $table.max_utilization]
  }
  if {$repair_hold && [catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent [optional_setting repair.hold_buffer_percent 40] \
      -max_utilization [setting $table.max_utilization]} message]} {
    puts "repair: hold repair stopped: $message"
  }
  # On a routed database only new and resized cells move in legalization:
  # the others are locked around it, so that their wires stay (run R02's
  # ECO, without the lock, moved enough cells to put 22,863 nets up for
  # routing again after 1,191 hold buffers).
  set locked {}
  if {$routed} {
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
      if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A level may let legalization move cells further than the placer's
  # default (run C09's shift pass: one flop found no site within it among
  # the hold buffers of the egress crossings).
  set displacement [optional_setting repair.max_displacement_um ""]
  if {$global} {
    global_route -start_incremental
  }
  if {$displacement eq ""} {
    detailed_placement
  } else {
    detailed_placement -max_displacement $displacement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # A new, moved or resized cell has all its nets routed again; a cell that
  # only had a pin moved to another net, such as the load of a new hold
  # buffer, has that pin's old and new nets routed again.
  set touched [changed_nets $before [cell_states]]
  set block [ord::get_db_block]
  set rewired 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    incr rewired
    if {$routed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "repair: $rewired nets to route again"

  if {$routed || $global} {
    global_route -end_incremental -congestion_report_file $level_dir/${report_name}_congestion.rpt
  }
}

# On the global route, legalization and the incremental global route can
# leave a hold miss that the repair had met (trial R14a: one endpoint at
# -4.8 ps after 2,368 buffers had met 5 ps everywhere), so a second round
# repairs what is left.
if {$global && $repair_hold} {
  estimate_parasitics -global_routing
  set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "repair: worst hold %.1f ps after legalization" $worst_hold]
  if {$worst_hold < 0} {
    set displacement [optional_setting repair.max_displacement_um ""]
    global_route -start_incremental
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent [optional_setting repair.hold_buffer_percent 40] \
        -max_utilization [setting $table.max_utilization]} message]} {
      puts "repair: second hold round stopped: $message"
    }
    if {$displacement eq ""} {
      detailed_placement
    } else {
      detailed_placement -max_displacement $displacement
    }
    check_placement -verbose
    global_connect
    global_route -end_incremental -congestion_report_file $level_dir/${report_name}_congestion_second.rpt
  }
}

# DETAILED ROUTE
# Every signal net without wires is routed, including those that an earlier
# pass left with their guides alone.
if {$routed} {
  set unrouted {}
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getTermCount] < 2} continue
    lappend unrouted $net
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "repair: [llength $unguided] nets have neither wires nor guides, first [lrange $unguided 0 9]"
  }
  puts "repair: [llength $unrouted] nets without wires"
  # The router can stop on a pin that has no access point left (DRT-1231),
  # on a net that the repair did not touch (run E06: the scan-enable pin of
  # u_stream_align.row_flags[2][94]_reg, 20% into the first pass). The nets
  # of the pins that it names are then made again, routed globally, and the
  # router runs again, four times at most.
  set block [ord::get_db_block]
  for {set attempt 1} {$detailed && [llength $unrouted]} {incr attempt} {
    set command [list detailed_route -output_drc $level_dir/${report_name}_drc.rpt -verbose 1]
    if {![catch {tee -variable route_output $command} message]} break
    set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_output] {
      set pin
    }]
    if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= 4} {
      error $message
    }
    set nets {}
    foreach pin $pins {
      # The router names the pin as the database does, brackets escaped;
      # the name is also tried without the escapes.
      set cut [string last / $pin]
      set name [string range $pin 0 [expr {$cut - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "repair: no instance for $pin"
      }
      lappend nets [[[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet] getName]
    }
    puts "repair: detailed route stopped at [join $pins], attempt $attempt; nets [join $nets] routed again"
    global_route -start_incremental
    renew_nets [lsort -unique $nets]
    global_route -end_incremental -congestion_report_file $level_dir/${report_name}_congestion_$attempt.rpt
  }
}

if {[llength $held_pins]} {
  unset_clock_uncertainty -hold $held_pins
}
write_db $level_dir/$output.odb

# REPORTS
# A pass that stops at the global route passes its input's parasitics on:
# its changed nets have none until the pass that routes them extracts.
if {$routed && !$detailed} {
  file copy -force $level_dir/$input.spef $level_dir/$output.spef
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $level_dir/$output.spef
  foreach corner $corners {
    read_spef -corner $corner $level_dir/$output.spef
  }
} elseif {$global} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set report [open $level_dir/${report_name}_summary.txt w]
report_slack_summary $report
report_area_summary $report
close $report
puts [exec cat $level_dir/${report_name}_summary.txt]
