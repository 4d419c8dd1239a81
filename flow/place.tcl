source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_db $level_dir/place_scan.odb
read_timing_views {slow fast}
set_cell_limits

read_constraints $::env(SDC_FILE)
check_constraints $level_dir/place_check_setup.txt

# REPAIR AND LEGALIZATION
# The scan controls are constants in both modes, and the resizer passes over
# constant nets, which would leave scan_enable driving every scan flop
# unbuffered. They are released for the electrical repair alone.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_enable scan_mode}]
if {[setting place.buffer_ports]} {
  buffer_ports
}
repair_design
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
detailed_placement
optimize_mirroring
global_connect

# CHECKS
check_placement -verbose
check_macros {*}[setting macros.grid_um]
check_supplies
check_constraints $level_dir/place_check_setup.txt

# REPORTS
estimate_parasitics -placement
set report [open $level_dir/place_summary.txt w]
foreach {side corner} {max slow min fast} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set worst ""
    set total 0.0
    set ends [find_timing_paths -path_delay $side -corner $corner -path_group $clock \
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
      error "place: no $side paths captured by $clock"
    }
    puts $report [format "%-5s %-6s %-9s endpoints %6d  worst %8.1f ps  total %10.1f ps" \
      [expr {$side eq "max" ? "setup" : "hold"}] $corner $clock [llength $ends] \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area 0.0
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr logic
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $report [format "utilization %.1f%% of %.1f um2 core" [expr {100.0 * $area / $core_area}] $core_area]
puts $report [format "slvt %d of %d instances, %.1f%%" $slvt $logic [expr {100.0 * $slvt / $logic}]]
close $report
puts [exec cat $level_dir/place_summary.txt]

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $level_dir/place_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $level_dir/place_hold_paths.txt

write_db $level_dir/place.odb
