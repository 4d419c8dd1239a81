source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl

read_physical_views
read_db $level_dir/cts.odb
read_timing_views {slow fast}
set_cell_limits
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# PORT FEEDTHROUGHS
# The top's ingress ports face their partition pins across the core's margin,
# with no rows between. Hold repair put a buffer on 2,173 of these ports, and
# the placer could only put it beyond the partition row, so that each port's
# two nets crossed a partition on M7 alone and the top's global route
# overflowed (run R03's first attempt). Where a port and the partition pins
# at the end of its chain of buffers lie within route.feedthrough_um of each
# other, the buffers come out and the port meets the pins directly; the hold
# that they gave is then missing. Levels without the setting keep them.
proc chain_end {net direction} {
  # Follows single-fanout buffers from a port's net; gives the buffers and the
  # block pins at the far end, or nothing where the chain meets other logic.
  set buffers {}
  for {set hop 0} {$hop < 16} {incr hop} {
    set iterms [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}}]
    if {$direction eq "INPUT"} {
      set far [lmap iterm $iterms {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    } else {
      set far [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    }
    if {![llength $far]} {
      return {}
    }
    set blocks [lmap iterm $far {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
    if {[llength $blocks] == [llength $far]} {
      return [list $buffers $blocks]
    }
    if {[llength $far] != 1} {
      return {}
    }
    set inst [[lindex $far 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return {}
    }
    lappend buffers $inst
    set next [$inst findITerm [expr {$direction eq "INPUT" ? "Y" : "A"}]]
    set net [$next getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

proc remove_feedthrough_buffers {limit_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set removed 0
  set ports 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT}} continue
    set chain [chain_end $net $direction]
    if {![llength $chain]} continue
    lassign $chain buffers pins
    if {![llength $buffers]} continue
    set box [$bterm getBBox]
    set near 1
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      if {!$found || abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2) > $limit} {
        set near 0
      }
    }
    if {!$near} continue
    set nets {}
    foreach inst $buffers {
      foreach iterm [$inst getITerms] {
        set inner [$iterm getNet]
        if {$inner ne "NULL" && $inner ne $net && [$inner getSigType] ni {POWER GROUND}} {
          lappend nets $inner
        }
      }
    }
    foreach pin $pins {
      $pin disconnect
    }
    foreach inst $buffers {
      odb::dbInst_destroy $inst
      incr removed
    }
    foreach inner [lsort -unique $nets] {
      odb::dbNet_destroy $inner
    }
    foreach pin $pins {
      $pin connect $net
    }
    incr ports
  }
  puts "route: $removed buffers taken from $ports ports that feed partition pins"
}

set feedthrough [optional_setting route.feedthrough_um ""]
if {$feedthrough ne ""} {
  remove_feedthrough_buffers $feedthrough
}

# ROUTING LAYERS
# Signal routing starts at M2, since M1 holds the cell pins and the rails.
# Clock nets keep to the layers that the tree was built for.
set top_layer [setting routing.max_layer]
set_routing_layers -signal [setting route.signal_bottom_layer]-$top_layer \
  -clock [setting route.clock_bottom_layer]-$top_layer
foreach {layer adjustment} [setting route.adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Global routing stops on any overflow left after its congestion passes.
pin_access
global_route -congestion_report_file $level_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
set report [open $level_dir/route_global.txt w]
report_slack_summary $report
close $report

# REPAIR AFTER GLOBAL ROUTE
# The scan controls are released for the electrical repair, as at placement,
# since the clock tree moved the gates that scan_mode feeds (SG1: 40 slew
# misses on its net).
set max_utilization [setting route.max_utilization]
unset_case_analysis [get_ports {scan_enable scan_mode}]
repair_design -max_utilization $max_utilization
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin [setting route.setup_margin_ps] -repair_tns 100 \
  -max_utilization $max_utilization
# A level that repairs hold in a session of the fast corner alone does so in
# its ECO.
if {[repairs_hold {slow fast}] && [catch {repair_timing -hold -hold_margin [setting route.hold_margin_ps] \
    -max_buffer_percent [optional_setting repair.hold_buffer_percent 40] -max_utilization $max_utilization} message]} {
  puts "route: hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/route_congestion_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
set report [open $level_dir/route_repaired.txt w]
report_slack_summary $report
report_area_summary $report
close $report
puts [exec cat $level_dir/route_repaired.txt]

write_db $level_dir/route_global.odb

# DETAILED ROUTE
# The layers come from set_routing_layers above. A level may stop the router
# after route.detailed_passes passes, with the violations left (the top, run
# R03: its first pass alone took about an hour). The router counts its passes
# from 0 and stops after the one that -droute_end_iter names.
set passes [optional_setting route.detailed_passes ""]
detailed_route -output_drc $level_dir/route_drc.rpt -output_maze $level_dir/route_maze.log -verbose 1 \
  {*}[expr {$passes eq "" ? {} : [list -droute_end_iter [expr {$passes - 1}]]}]

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules and the kit has no diode
# cell, so the check is kept and nothing is repaired.
check_antennas -report_file $level_dir/route_antennas.txt

write_db $level_dir/route.odb
