# totana_psx scan shift mode (ps, fF)

# Clocks
# Every clock pin runs at 200 MHz while the chains shift, at either grade.
source [file join [file dirname [info script]] grades.sdc]
create_clock -name core_clk -period 5000.0 [get_ports core_clk]
create_clock -name tx_clk -period 5000.0 [get_ports tx_clk]
create_clock -name rx_clk0 -period 5000.0 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 5000.0 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 5000.0 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 5000.0 [get_ports rx_clk3]

# Uncertainty
set_clock_uncertainty -setup 150.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Test controls
# The chains shift with scan enabled throughout, and capture is not timed in this mode.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
