# SETTINGS
# A setting that only some levels have, with the others' default.
proc optional_setting {key default} {
  if {[catch {setting $key} value]} {
    return $default
  }
  return $value
}

# HOLD SESSIONS
# With the slow and fast corners in one session, a generated clock takes the
# slow corner's latency up to its divider at the fast corner too, so that the
# fast corner's hold misses between clk_core and the divided clocks read up
# to 150 ps too large (run C08 read again with the fast corner alone). A
# level with generated clocks sets repair.hold_session to "fast" and repairs
# hold only in sessions with the fast corner alone; the others repair hold
# wherever the fast corner is loaded. A settings table may name its own
# session (eco.hold_session): the partition's ECO repairs hold at the fast
# corner alone, since with both corners loaded its input ports' hold read
# 2.2 ps better than at the fast corner alone and at sign-off (scan_in[4]
# into lnk_block[0]_reg/SI: -1.95 against -4.15 ps on R10, SG10 -4.2 ps).
proc repairs_hold {corners {table repair}} {
  set session [optional_setting $table.hold_session [optional_setting repair.hold_session ""]]
  return [expr {"fast" in $corners && ($session eq "" || $session eq $corners)}]
}

# ROUTING LAYERS
# Signal routing starts at route.signal_bottom_layer, since M1 holds the cell
# pins and the rails; clock nets keep to the layers that the tree was built
# for. The global router's adjustments come with them.
proc set_route_layers {} {
  set top_layer [setting routing.max_layer]
  set_routing_layers -signal [setting route.signal_bottom_layer]-$top_layer \
    -clock [setting route.clock_bottom_layer]-$top_layer
  foreach {layer adjustment} [setting route.adjustments] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# HOLD UNCERTAINTY
# A table's hold_uncertainty_ps names registers whose hold a repair aims
# further from the edge, with the hold uncertainty that their clock pins
# take in place of the SDC's. Returns the pins, for unset_clock_uncertainty
# once the repair is done.
proc set_hold_uncertainties {table} {
  set held_pins {}
  foreach {pattern uncertainty} [optional_setting $table.hold_uncertainty_ps {}] {
    set cells [get_cells -hierarchical $pattern]
    if {![llength $cells]} {
      error "$table: no register matches $pattern"
    }
    set pins [get_pins -of_objects $cells -filter "is_clock==1"]
    set_clock_uncertainty -hold $uncertainty $pins
    lappend held_pins {*}$pins
    puts "$table: hold uncertainty $uncertainty ps at [llength $pins] clock pins of $pattern"
  }
  return $held_pins
}

# TIMING
# Worst and total slack of each clock at each loaded corner, one line each.
# A clock that captures no path stops the stage, since a lost clock would
# otherwise read as met.
proc report_slack_summary {report} {
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach {side corner} {max slow min fast max fast min slow} {
    if {$corner ni [get_scenes]} continue
    foreach clock $clocks {
      set worst ""
      set total 0.0
      set ends [find_timing_paths -path_delay $side -scenes $corner -path_group $clock \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set slack [$end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      if {$worst eq ""} {
        error "reports: no $side paths captured by $clock at $corner"
      }
      puts $report [format "%-5s %-4s %-9s endpoints %6d  worst %8.1f ps  total %10.1f ps" \
        [expr {$side eq "max" ? "setup" : "hold"}] $corner $clock [llength $ends] \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
    }
  }
}

# CLOCK TREE
# The timer's own latency report for each clock and corner, with a line of
# the rising edge's smallest and largest latency and their spread.
proc report_clock_latencies {file} {
  set report [open $file w]
  foreach corner [get_scenes] {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      sta::redirect_string_begin
      report_clock_latency -clocks $clock -scenes $corner
      set text [sta::redirect_string_end]
      if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s+([-0-9.]+) skew} $text -> low high spread]} {
        error "reports: no rising latency of $clock at $corner"
      }
      puts $report [format "latency %-4s %-9s min %6.1f ps  max %6.1f ps  spread %6.1f ps" \
        $corner $clock $low $high $spread]
    }
  }
  foreach corner [get_scenes] {
    sta::redirect_string_begin
    report_clock_latency -scenes $corner
    puts $report "\n$corner\n[sta::redirect_string_end]"
  }
  close $report
}

# AREA
proc report_area_summary {report} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set area 0.0
  set logic 0
  set slvt 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr logic
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts $report [format "utilization %.1f%% of %.1f um2 core" [expr {100.0 * $area / $core_area}] $core_area]
  puts $report [format "slvt %d of %d instances, %.1f%%" $slvt $logic [expr {100.0 * $slvt / $logic}]]
}

# MODES
# The shift pass frees scan_mode and scan_enable, which the shift constraints
# hold at 1. Held at 1, the clock gates' test enables pass no edge in the
# timer, and the scan enable pins are never timed. Freed, the gated registers,
# the scan inputs and the scan enable all get hold repair.
# They are free while the SDC is read, too: its at_mean_arrival then takes
# the gated registers into the mean, as sign-off does. Read with them held,
# the flow counted the partition's shift input delays from a register
# 12.4 ps later than sign-off's, and read rst_qtr_n's hold at +6.0 ps where
# SG11 read -6.3 ps; read with them free, -6.35 ps (run G02, on F09).
proc read_mode_constraints {mode} {
  if {$mode eq "func"} {
    read_constraints $::env(SDC_FILE)
  } elseif {$mode eq "shift"} {
    rename ::set_case_analysis ::set_case_analysis_kept
    proc ::set_case_analysis {value pins} {
      set held [lmap object $pins {
        expr {[get_full_name $object] in {scan_mode scan_enable} ? [continue] : $object}
      }]
      if {[llength $held]} {
        ::set_case_analysis_kept $value $held
      }
    }
    set failed [catch {read_constraints $::env(SHIFT_SDC_FILE)} result]
    rename ::set_case_analysis {}
    rename ::set_case_analysis_kept ::set_case_analysis
    if {$failed} {
      error $result
    }
    if {[llength [get_ports {scan_mode scan_enable}]] != 2} {
      error "constraints: the shift session needs the ports scan_mode and scan_enable"
    }
  } else {
    error "unknown mode $mode"
  }
}
