# Clock trees of all six clocks, the clock gates sized to their registers

source [file join [file dirname [info script]] settings.tcl]
read_corner_libraries
read_db $build_dir/6_place_detail.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# The platform's clock wire estimate (51 ohm/um) is for thin wires. Ours run on M5 and above.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "cts: no clock port $name"
    }
    return [$bterm getNet]
}

# Clock gates
# Every SRAM clock pin and most registers sit behind a kit clock gate. A macro whose clock pin
# still hangs on a clock port would be clocked well before its registers, so the script stops on
# one.
foreach clock {core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    foreach iterm [[port_net $clock] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            error "cts: [[$iterm getInst] getName] takes $clock without a clock gate"
        }
    }
}

# Trees
# One tree a clock, from its port. Without a list of nets the tree builder balances the registers
# behind each clock gate against the free ones, and builds the nets behind the gates too, so the
# registers' arrivals and not the gates' clock pins are balanced. The skew bound leaves the rest
# of the 80 ps budget to routing, the derates and the fast corner.
proc build_trees {} {
    global tree_buffers tree_max_skew tree_cluster_size tree_cluster_diameter
    estimate_parasitics -placement
    clock_tree_synthesis -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] \
        -max_skew $tree_max_skew -sink_clustering_size $tree_cluster_size \
        -sink_clustering_max_diameter $tree_cluster_diameter -apply_ndr none
}
build_trees

# Clock gate sizes
# A gate that drives its registers directly sets their clock slew. Every gate whose slowest
# register pin sees more than gate_max_slew at the slow corner takes the next larger gate, round
# by round.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
proc gate_slew {gate} {
    set worst 0.0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    return $worst
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICGx* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
for {set round 0} {$round < [llength $gate_cells]} {incr round} {
    estimate_parasitics -placement
    set upsized 0
    foreach gate $gates {
        if {[gate_slew $gate] <= $gate_max_slew} continue
        set next [expr {[lsearch -exact $gate_cells [[$gate getMaster] getName]] + 1}]
        if {$next == 0 || $next >= [llength $gate_cells]} continue
        $gate swapMaster [$db findMaster [lindex $gate_cells $next]]
        incr upsized
    }
    puts "cts: gate sizes round $round, $upsized gates upsized"
    if {!$upsized} break
}
estimate_parasitics -placement
set slow {}
foreach gate $gates {
    if {[gate_slew $gate] > $gate_max_slew} {
        lappend slow [$gate getName]
    }
}
set sizes {}
foreach gate $gates {
    dict incr sizes [[$gate getMaster] getName]
}
puts "cts: [llength $gates] clock gates: $sizes; [llength $slow] over $gate_max_slew ps: [lrange $slow 0 4]"

# The trees were balanced against the gates' first sizes, so they are built again on the final
# ones.
build_trees

# Register arrivals
# The spread of core_clk's arrival at the registers, free and gated, at the slow corner
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match ICGx* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts [format "cts: core_clk at %d registers from %.1f to %.1f ps, 5%% to 95%% %.1f to %.1f ps" $count \
    [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 20}]] \
    [lindex $arrivals [expr {$count * 19 / 20}]]]

# Timing with the tree
# The port budgets follow the tree, so the constraints are read again once it stands, for both
# modes.
read_mode_constraints
estimate_parasitics -placement

repair_design_all_nets
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
buffer_ports -inputs
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
foreach scene {slow fast} {
    report_clock_latency -scenes $scene
}
report_worst_slack -max
report_worst_slack -min

write_db $route_dir/1_cts.odb
