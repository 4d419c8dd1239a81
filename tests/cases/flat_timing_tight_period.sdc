# Read after the func SDC. With clk_core at 700 ps the design must miss setup.
create_clock -name clk_core -period 700 [get_ports clk_core]
