source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_timing_views slow
read_verilog $level_dir/synth.v
link_design $level
read_constraints $::env(SDC_FILE)
check_constraints $level_dir/synth_check_setup.txt
