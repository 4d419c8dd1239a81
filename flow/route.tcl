source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl

read_physical_views
read_db $level_dir/cts.odb
read_timing_views {slow fast}
set_cell_limits
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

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
# route.slew_margin_percent aims the repair below the slew limit, since the
# extracted wires are slower than the global route's estimate (SG9: a
# placement buffer's 113-load net at 371.9 ps at SS against 320 ps, after
# it met the limit here).
unset_case_analysis [get_ports {scan_enable scan_mode}]
repair_design -max_utilization $max_utilization -slew_margin [optional_setting route.slew_margin_percent 0]
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin [setting route.setup_margin_ps] -repair_tns 100 \
  -max_utilization $max_utilization
# A level that repairs hold in a session of the fast corner alone does so in
# its ECO.
# route.hold_uncertainty_ps aims the hold repair further from the edge at
# the registers that it names; the SDC's uncertainty stands again after it.
set held_pins [set_hold_uncertainties route]
if {[repairs_hold {slow fast}] && [catch {repair_timing -hold -hold_margin [setting route.hold_margin_ps] \
    -max_buffer_percent [optional_setting repair.hold_buffer_percent 40] -max_utilization $max_utilization} message]} {
  puts "route: hold repair stopped: $message"
}
if {[llength $held_pins]} {
  unset_clock_uncertainty -hold $held_pins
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
