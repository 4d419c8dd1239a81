# CLOCKS
# In shift the top's scan muxes send clk_scan down all three trees, so it
# arrives on every clock pin of the partition.
create_clock -name clk_scan -period 10000 [get_ports {clk_core clk_half clk_qtr}]

set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM has only a typical view, so it carries a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODE
# Shift mode: every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: the scan flops take their scan inputs.
set_case_analysis 1 [get_ports scan_enable]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# EVERY PORT, CLK_SCAN
# The tester budget is 2 ns each way of the 10 ns shift period.
set outside [at_mean_arrival clk_scan]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
