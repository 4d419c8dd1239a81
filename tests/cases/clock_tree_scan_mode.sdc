# Read after the func SDC: the scan muxes select clk_scan, which func mode does
# not define, so no functional clock reaches a flop.
set_case_analysis 1 [get_ports scan_mode]
