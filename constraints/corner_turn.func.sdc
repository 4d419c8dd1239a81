# CLOCKS
create_clock -name clk_core -period 976.5625 [get_ports clk_core]

# The divided clocks are defined on the buffers after the divider flops, so
# that they carry the flops' delay. clk_qtr rises on the core edge at which
# the counter becomes 2, and the inverted low bit rises on the same edge.
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 3 5} \
  [get_pins u_clock_divider.u_half_buffer/Y]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -edges {1 5 9} \
  [get_pins u_clock_divider.u_qtr_buffer/Y]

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
# Functional mode: the scan muxes pass the core clock and the divided clocks.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: no shift.
set_case_analysis 0 [get_ports scan_enable]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# INGRESS AND EGRESS, CLK_QTR
set outside [at_mean_arrival clk_qtr]
set port_inputs [get_ports {ing* egr*} -filter "direction == input"]
set ingress_outputs [get_ports ing* -filter "direction == output"]
set egress_outputs [get_ports egr* -filter "direction == output"]
set_input_delay {*}$outside -max 1760 $port_inputs
set_input_delay {*}$outside -min 0 $port_inputs
set_output_delay {*}$outside -max 1950 [concat $ingress_outputs $egress_outputs]
set_output_delay {*}$outside -min 0 [concat $ingress_outputs $egress_outputs]

# AXI4-LITE, CLK_HALF
set outside [at_mean_arrival clk_half]
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 1070 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1070 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# RESET AND DIVIDER PHASE, CLK_CORE
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 390 [get_ports {rst_n div_sync}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n div_sync}]

# SCAN PORTS
# The partitions' chains end on flops of the three trees in functional mode
# too, so the scan pins keep a core-clock budget. The wire from the west edge
# to u_port3 takes about 400 ps and the partition keeps 600 ps outside, so
# only 150 ps are left outside the block.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 150 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 150 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# ASYNCHRONOUS DOMAIN RESETS
# Each domain reset enters a two-register synchronizer of its own clock. Its
# arrival is bounded to one period of that clock, and the first stage has no
# hold relation to the pin.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_half 0 [get_ports rst_half_n]
set_input_delay -clock clk_qtr 0 [get_ports rst_qtr_n]
# rst_core_n is asynchronous, bounded to one core period.
set_max_delay -ignore_clock_latency 976.5625 -from [get_ports rst_core_n]
# rst_core_n is asynchronous: no hold check at its synchronizer.
set_false_path -hold -from [get_ports rst_core_n]
# rst_half_n is asynchronous, bounded to one half period.
set_max_delay -ignore_clock_latency 1953.125 -from [get_ports rst_half_n]
# rst_half_n is asynchronous: no hold check at its synchronizer.
set_false_path -hold -from [get_ports rst_half_n]
# rst_qtr_n is asynchronous, bounded to one quarter-rate period.
set_max_delay -ignore_clock_latency 3906.25 -from [get_ports rst_qtr_n]
# rst_qtr_n is asynchronous: no hold check at its synchronizer.
set_false_path -hold -from [get_ports rst_qtr_n]
