source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_db $level_dir/floorplan_pins.odb
read_timing_views slow
set_cell_limits

read_constraints $::env(SDC_FILE)
check_constraints $level_dir/floorplan_check_setup.txt

# TAP CELLS
# Rows are cut around every macro by its halo, which keeps standard cells
# clear of the SRAM pins and the partition edges. The shorter row pieces left
# in the channels between partitions are removed, so that those channels stay
# plain routing space.
set halo [setting macros.halo_um]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo -row_min_width [setting macros.row_min_width_um]

# POWER GRID
source $::env(PDN_SCRIPT)
pdngen
global_connect

# CHECKS
check_macros {*}[setting macros.grid_um]
check_supplies

write_db $level_dir/floorplan.odb
