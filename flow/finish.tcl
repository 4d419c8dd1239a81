source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl

read_physical_views
read_db $level_dir/eco.odb
read_timing_views {slow fast}

# FILL
# Decap cells, then fillers, close the rows; [finish] in the settings says why
# decaps are safe beside the routed wires.
filler_placement [setting finish.fill_cells]
global_connect

# CHECKS
check_placement -verbose
check_macros {*}[setting macros.grid_um]
check_supplies

# DATABASE
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $level_dir/final.odb
write_def $level_dir/final.def

# EXTRACTION
# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/final.spef
}

# REPORTS
set_cell_limits
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
report_clock_latencies $level_dir/final_latency.txt
set report [open $level_dir/final_summary.txt w]
report_slack_summary $report
report_area_summary $report
close $report
puts [exec cat $level_dir/final_summary.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/final_electrical.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $level_dir/final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $level_dir/final_hold_paths.txt
