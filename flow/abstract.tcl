source $::env(FLOW_DIR)/common.tcl

set corner $::env(VIEW_CORNER)
read_physical_views
read_db $level_dir/place.odb
read_timing_views $corner
set_cell_limits

# The views leave out the driving cell of the partition's own ports, since
# the top's cells drive them.
set ::timing_model_view 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

file mkdir $level_dir/abstract
write_timing_model -library_name ${level}_$corner $level_dir/abstract/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/abstract/$level.lef
}
