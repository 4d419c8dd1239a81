# CLOCKS
# The top delivers all three clocks from one divider, so their rising edges
# are aligned at the partition pins.
create_clock -name clk_core -period 976.5625 [get_ports clk_core]
create_clock -name clk_half -period 1953.125 [get_ports clk_half]
create_clock -name clk_qtr -period 3906.25 [get_ports clk_qtr]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_half]
set_clock_uncertainty -setup 120 [get_clocks clk_qtr]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_half clk_qtr}]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM has only a typical view, so it carries a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODE
# Functional mode: the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: no shift.
set_case_analysis 0 [get_ports scan_enable]

# PORT DRIVERS AND LOADS
# The views for the top are written without the driving cell, which would
# otherwise be counted into every arc of the partition's timing model.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# INGRESS, CLK_QTR
# The top's ingress pins reach the partition by wire alone, so the
# partition keeps the top's budgets.
set outside [at_mean_arrival clk_qtr]
set ingress_inputs [get_ports ing_* -filter "direction == input"]
set ingress_outputs [get_ports ing_* -filter "direction == output"]
set_input_delay {*}$outside -max 1760 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 1950 $ingress_outputs
set_output_delay {*}$outside -min 0 $ingress_outputs

# LINK, CLK_CORE
# Of the 976 ps core period, 600 ps stay outside for the top's wire and its
# input register, which leaves about 350 ps inside after uncertainty.
set outside [at_mean_arrival clk_core]
set link_inputs [get_ports lnk_* -filter "direction == input"]
set link_outputs [get_ports lnk_* -filter "direction == output"]
set_input_delay {*}$outside -max 600 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 600 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# CONFIGURATION, CLK_HALF
# The register file's flops drive the bus, and 1100 ps of the 1953 ps half
# period cover their clock-to-output and the wire across the top.
set outside [at_mean_arrival clk_half]
set configuration_inputs [get_ports cfg_* -filter "direction == input"]
set configuration_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$outside -max 1100 $configuration_inputs
set_input_delay {*}$outside -min 0 $configuration_inputs
set_output_delay {*}$outside -max 1100 $configuration_outputs
set_output_delay {*}$outside -min 0 $configuration_outputs

# SCAN, CLK_CORE
# In functional mode the chains still join the scan pins to flops of all
# three trees, so the pins keep the link's core-clock budget.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# DOMAIN RESETS
# Each reset leaves a register of its own clock in the top and fans out to
# four partitions: 600 ps of the core period like the link, and 1100 ps on
# the divided clocks like the configuration bus.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 600 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]
set outside [at_mean_arrival clk_half]
set_input_delay {*}$outside -max 1100 [get_ports rst_half_n]
set_input_delay {*}$outside -min 0 [get_ports rst_half_n]
set outside [at_mean_arrival clk_qtr]
set_input_delay {*}$outside -max 1100 [get_ports rst_qtr_n]
set_input_delay {*}$outside -min 0 [get_ports rst_qtr_n]
