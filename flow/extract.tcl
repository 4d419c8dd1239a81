source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_db $level_dir/$::env(EXTRACT_INPUT).odb

# The database is not written back, since extraction drops the router's
# patches from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/$::env(EXTRACT_INPUT).spef
