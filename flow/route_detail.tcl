source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl

read_physical_views
# The globally routed database, after the hold sessions where the level has
# them (ROUTE_INPUT).
read_db $level_dir/$::env(ROUTE_INPUT).odb
set_route_layers

# DETAILED ROUTE
# The layers are those of the global route. A level may stop the router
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
