# totana_psx functional mode (ps, fF)

# Clocks
source [file join [file dirname [info script]] grades.sdc]
create_clock -name core_clk -period [dict get $grade_clocks core_clk] [get_ports core_clk]
create_clock -name tx_clk -period [dict get $grade_clocks tx_clk] [get_ports tx_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period [dict get $grade_clocks rx_clk] [get_ports rx_clk$lane]
}

# Uncertainty
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -setup 48.0 [get_clocks {tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Test controls
# Scan is off in this mode. shift.sdc times the chains with both held at 1.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Scan ports
# The chains shift only in shift mode, which gives these ports their budgets. Here scan_in
# reaches only the unselected SI pins and scan_out only repeats a register.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
