source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_db $level_dir/floorplan.odb
read_timing_views {slow fast}
set_cell_limits

read_constraints $::env(SDC_FILE)
check_constraints $level_dir/place_global_check_setup.txt

# GLOBAL PLACEMENT
global_placement -timing_driven -density [setting place.density]

write_db $level_dir/place_global.odb
