set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(NUM_THREADS)

proc setting {key} {
  return [exec $::env(PYTHON) $::env(FLOW_DIR)/settings.py $::env(SETTINGS) $key]
}

# KIT
proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(SRAM_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# The SRAM has one typical view, which serves every corner under its derate.
proc read_timing_views {corners} {
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    set variable [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
    foreach lib $::env($variable) {
      read_liberty -corner $corner $lib
    }
    set macro_variable MACRO_LIBS_[string toupper $corner]
    if {[info exists ::env($macro_variable)]} {
      foreach lib $::env($macro_variable) {
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc set_cell_limits {} {
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# CONSTRAINTS
# A get_* command that finds nothing only warns in OpenSTA. While the SDC is
# read, such a warning stops the stage.
proc read_constraints {file} {
  rename ::sta::sta_warn ::sta::sta_warn_kept
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      error "constraints: $message"
    }
    ::sta::sta_warn_kept $id $message
  }
  set failed [catch {read_sdc $file} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_kept ::sta::sta_warn
  if {$failed} {
    error "constraints: $file: $result"
  }
}

# Follows the port's net back through buffers to the block pin that drives
# it, if there is one.
proc driven_by_block {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    return 0
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Before the chains are stitched, a partition's scan outputs have no arcs in
# its abstract, so the top's scan outputs behind them cannot be timed yet.
# Those alone are listed and passed over.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -loops -generated_clocks > $report
  set file [open $report]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set problems {}
  set unstitched {}
  foreach line $lines {
    set item [string trim $line]
    if {$item eq "" || [string match "Warning: There * unconstrained endpoints." $item]} continue
    if {[string match "scan_out*" $item] && [driven_by_block $item]} {
      lappend unstitched $item
    } else {
      lappend problems $line
    }
  }
  if {[llength $unstitched]} {
    puts "constraints: [llength $unstitched] unstitched scan outputs are not timed yet"
  }
  if {[llength $problems]} {
    puts [join $problems "\n"]
    error "constraints: check_setup found problems, see $report"
  }
}

# MACROS
# Every block lies inside the core, on its placement grid, apart from the
# others and fixed.
proc check_macros {grid_x grid_y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set step_x [ord::microns_to_dbu $grid_x]
  set step_y [ord::microns_to_dbu $grid_y]
  set boxes {}
  set errors {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {($x - [$die xMin]) % $step_x != 0 || ($y - [$die yMin]) % $step_y != 0} {
      lappend errors "$name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) is off the $grid_x x $grid_y um grid"
    }
    foreach {other other_box} $boxes {
      if {$x < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && $y < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name [list $x $y [$box xMax] [$box yMax]]
  }
  if {[llength $errors]} {
    error "macros: [join $errors {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# SUPPLIES
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supplies: [llength $open] supply pins are unconnected, first [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin is connected and both grids are whole"
}
