# Clock periods and crossing bounds of both speed grades (ps)

# The layout is built at the fast grade (1.25 GHz). A mode file names the grade in speed_grade
# before it sources this one, and the standard grade's files in constraints/standard do so.
# The recovered clocks run at most 300 ppm fast, so their period is the transmit period / 1.0003.
# At the fast grade a FIFO pointer changes 800 ps after the phase that it follows, so every
# crossing is bounded at 500 ps to leave 300 ps for skew and setup; the standard grade keeps 700.
set grade_table {
    standard {core_clk 888.89 tx_clk 1600.0 rx_clk 1599.52 crossing 700.0}
    fast     {core_clk 800.0  tx_clk 1440.0 rx_clk 1439.57 crossing 500.0}
}
if {![info exists speed_grade]} {
    set speed_grade fast
}
if {![dict exists $grade_table $speed_grade]} {
    error "grades.sdc: no speed grade named $speed_grade"
}
set grade_clocks [dict get $grade_table $speed_grade]
set crossing_bound [dict get $grade_clocks crossing]
