# totana_psx constraints for both modes (ps, fF), sourced by func.sdc and shift.sdc

# Clock tree
# After the tree the clocks are propagated, and at_mean_arrival below then names a reference register.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
# Every input, clocks included, is taken as driven by a mid-size buffer in the fabric or the
# PHY next to the strip. Every output sees one flop input and about 20 um of wire (4 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# On-chip variation
# The SRAM macros have typical views only, so they get twice the cells' derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_masters [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_64x64}]
if {![llength $macro_masters]} {
    error "common.sdc: no SRAM macro views are loaded"
}
set_timing_derate -early -cell_delay 0.90 $macro_masters
set_timing_derate -late -cell_delay 1.10 $macro_masters

# Port budgets
# Budgets count from the mean clock arrival at the port registers ('at_mean_arrival').
source /opt/signoff/sdc.tcl

# Host streams on core_clk
set host_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready}]
set host_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400.0 $host_inputs
set_input_delay {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 400.0 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# Transmit lanes on tx_clk
set tx_outputs [get_ports tx_lane*_data*]
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max 640.0 $tx_outputs
set_output_delay {*}$outside -min 0.0 $tx_outputs

# Return lanes, each on its own recovered clock
foreach lane {0 1 2 3} {
    set rx_inputs [get_ports rx_lane${lane}_data*]
    set outside [at_mean_arrival rx_clk$lane]
    set_input_delay {*}$outside -max 640.0 $rx_inputs
    set_input_delay {*}$outside -min 0.0 $rx_inputs
}

# Scan ports
# Chains 0 to 10 shift on core_clk, 11 on tx_clk and 12 to 15 on rx_clk0 to rx_clk3. The
# tester's pins get a fifth of the 5 ns shift period on each side.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                  core_clk core_clk core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
for {set chain 0} {$chain < 16} {incr chain} {
    set outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay {*}$outside -max 1000.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 1000.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Crossings
# All six clocks are asynchronous. Each crossing is bounded at the grade's crossing_bound from
# launch to capture with clock latency left out, and its hold check is dropped because the two
# edges have no fixed phase. The bound is what keeps a Gray pointer's bits within one word at
# the far side. The reset pins keep their 700 ps port budget at both grades.
proc data_pins {pattern} {
    set pins {}
    foreach cell [get_cells -hierarchical $pattern] {
        lappend pins {*}[get_pins "[get_full_name $cell]/D"]
    }
    if {![llength $pins]} {
        error "common.sdc: no register matches $pattern"
    }
    return $pins
}

# Asynchronous resets
# core_rst_n, tx_rst_n and rx_rst_n0 to 3 reach only the asynchronous clears of their reset
# synchronizers, which release on their own clock. Through the clears of tx_rst_n and core_rst_n
# on tx_clk they also reach the lanes' hold flop, which takes the fall within the same bound.
set reset_inputs [get_ports {core_rst_n tx_rst_n rx_rst_n*}]
set_max_delay 700.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Synchronizer first stages
# Every bit synchronizer (u_*_sync) names its first stage stage1_q. These stages sample the ten
# Gray pointer buses, the restart phases of both sides of each FIFO, the elastic buffers'
# overflow bits, the configuration toggle and its echo, and the transmit underflow count. The
# reset synchronizers (u_*reset) name their plain release flops stage1_q too, but those take
# their D inside one clock and are left out. Only paths from the other clocks are bounded: the
# FIFO synchronizers also take a clear from their own clock, which keeps its period and its hold
# check, and so does the scan path into SI.
proc first_stage_pins {capture} {
    set pins {}
    foreach cell [all_registers -clock $capture -cells] {
        set name [get_full_name $cell]
        if {[string match {*_sync.stage1_q*} $name]} {
            lappend pins {*}[get_pins "$name/D"]
        }
    }
    return $pins
}

set first_stage_count 0
foreach capture [all_clocks] {
    set pins [first_stage_pins $capture]
    if {![llength $pins]} {
        continue
    }
    set launch {}
    foreach clock [all_clocks] {
        if {[get_property $clock name] ne [get_property $capture name]} {
            lappend launch $clock
        }
    }
    # A first stage takes another clock's bit within the bound, so Gray words arrive whole
    set_max_delay $crossing_bound -ignore_clock_latency -from $launch -to $pins
    # The launching and capturing edges have no fixed phase, so no hold check applies
    set_false_path -hold -from $launch -to $pins
    incr first_stage_count [llength $pins]
}
if {$first_stage_count != [llength [data_pins *_sync.stage1_q*]]} {
    error "common.sdc: $first_stage_count of [llength [data_pins *_sync.stage1_q*]] first stages have a clock"
}

# Elastic buffer words
# The core reads a lane's words only once the synchronized write pointer shows them, so the
# words have settled for two core cycles by then. The bound matches the pointer's own.
foreach lane {0 1 2 3} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
}

# Configuration held on tx_clk
# The lane enables change on core_clk only ahead of a flip of the update toggle, and tx_clk
# loads them once the synchronized toggle changes. A load that meets a change is followed by
# another after the next flip. The paths are bounded like the toggle that qualifies them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# Transmit FIFO macros
# The macros are written on core_clk and read on tx_clk, and their views have no arc from one
# clock to the other, so no path crosses inside them. Their pointers cross as first stages above.
