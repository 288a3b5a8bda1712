# Clock trees: a trunk of our own for core_clk, trees below its taps and for the lane clocks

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
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "cts: no clock port $name"
    }
    return [$bterm getNet]
}

proc new_buffer {name master x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cts: cannot create $name"
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Clock gates
# Every SRAM clock pin and most registers sit behind a kit clock gate, which drives them directly.
# The gates' clock pins are sinks of the trees below, beside the free registers, and the nets
# behind them get no tree of their own. A macro whose clock pin still hangs on a clock port would
# get a tree of its own, clocked well before its registers, so the script stops on one.
foreach clock {core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    foreach iterm [[port_net $clock] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            error "cts: [[$iterm getInst] getName] takes $clock without a clock gate"
        }
    }
}

# core_clk trunk
# The registers are split in two by count at their median x, each half again, and so on down to
# trunk_taps groups of equal size, so that every tap drives a tree of the same depth. A tap stands
# at the centre of its group and each buffer above it midway between its two children, all along
# the middle of the strip, so both branches of a buffer have the same length.
set root_net [port_net core_clk]
set levels [expr {round(log($trunk_taps) / log(2))}]
if {1 << $levels != $trunk_taps} {
    error "cts: trunk_taps must be a power of two"
}

set sinks {}
foreach iterm [$root_net getITerms] {
    lassign [[$iterm getInst] getLocation] x
    lappend sinks [list $x $iterm]
}
set groups [list [lsort -integer -index 0 $sinks]]
for {set level 0} {$level < $levels} {incr level} {
    set halves {}
    foreach group $groups {
        set middle [expr {[llength $group] / 2}]
        lappend halves [lrange $group 0 [expr {$middle - 1}]] [lrange $group $middle end]
    }
    set groups $halves
}

set y [expr {[$core yMin] + [$core dy] / 2}]
set places {}
foreach group $groups {
    set sum 0
    foreach sink $group {
        incr sum [lindex $sink 0]
    }
    lappend places [expr {$sum / [llength $group]}]
}
set tree [list $places]
for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
    set below [lindex $tree 0]
    set above {}
    foreach {left right} $below {
        lappend above [expr {($left + $right) / 2}]
    }
    set tree [linsert $tree 0 $above]
}

set parents [list $root_net]
set trunk_nets [list $root_net]
set trunk_buffers {}
for {set level 0} {$level <= $levels} {incr level} {
    set nets {}
    set index 0
    foreach x [lindex $tree $level] {
        set net [odb::dbNet_create $block "clock_trunk_${level}_$index"]
        $net setSigType CLOCK
        lappend trunk_buffers [new_buffer "clock_trunk_buffer_${level}_$index" $trunk_buffer $x $y \
            [lindex $parents [expr {$index / 2}]] $net]
        lappend nets $net
        incr index
    }
    set parents $nets
    lappend trunk_nets {*}$nets
}

foreach group $groups tap $parents {
    foreach sink $group {
        set iterm [lindex $sink 1]
        $iterm disconnect
        $iterm connect $tap
    }
}
puts "cts: core_clk trunk of $levels levels, taps at [lmap x $places { format %.1f [expr {double($x) / $dbu}] }] um,\
    [llength [lindex $groups 0]] registers each"
detailed_placement

# Trunk wiring
# The trunk gets a wide rule on the top two signal layers, to which the router holds the clock
# nets above the leaves, for a low and even delay along the strip. Its buffers and nets are left
# alone by the tree builder and by repair.
set trunk_layers [string map {- :} $clock_layers]
create_ndr -name clock_trunk -width [list $trunk_layers $trunk_width] -spacing [list $trunk_layers $trunk_spacing]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Trees
# Below each tap, and on the lane clocks from their ports. The skew bound leaves half of the
# 80 ps budget to routing and the fast corner.
set tree_nets [concat [lmap net $parents { $net getName }] {tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
proc build_trees {} {
    global tree_nets tree_buffers tree_max_skew tree_cluster_size tree_cluster_diameter
    estimate_parasitics -placement
    clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] \
        -max_skew $tree_max_skew -sink_clustering_size $tree_cluster_size \
        -sink_clustering_max_diameter $tree_cluster_diameter -apply_ndr none
}
build_trees

# Clock gate sizes
# A gate drives its registers directly, so its size sets their clock slew. Every gate whose
# slowest register pin sees more than gate_max_slew at the slow corner takes the next larger
# gate, round by round.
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

# Tap balance
# A tree that spreads wider gets a level more than its neighbours, which costs about 15 ps. Each
# tap buffer takes the cell, of those listed, that brings the mean latency of its registers
# closest to that of the latest tap, with the slow corner's late arrivals.
proc register_clock_pins {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {$output eq "NULL"} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } else {
                lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

proc mean_latency {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tap_pins {}
set means {}
foreach net $parents {
    set pins [register_clock_pins $net]
    lappend tap_pins $pins
    lappend means [mean_latency $pins]
}
set target [tcl::mathfunc::max {*}$means]
puts "cts: mean latency below each tap before balancing: [lmap mean $means { format %.1f $mean }] ps"
foreach net $parents pins $tap_pins mean $means {
    if {$target - $mean < 3.0} continue
    set tap [[$net getFirstDriverTerm] getInst]
    set best [[$tap getMaster] getName]
    set best_gap [expr {$target - $mean}]
    foreach master $tap_buffers {
        $tap swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        set latency [mean_latency $pins]
        set gap [expr {abs($target - $latency)}]
        if {$gap < $best_gap && $latency < $target + 3.0} {
            set best $master
            set best_gap $gap
        }
    }
    $tap swapMaster [$db findMaster $best]
    estimate_parasitics -placement
}
set means [lmap pins $tap_pins { mean_latency $pins }]
puts "cts: mean latency below each tap after balancing: [lmap mean $means { format %.1f $mean }] ps"

foreach inst $trunk_buffers {
    set_dont_touch [$inst getName]
}
foreach net $trunk_nets {
    set_dont_touch [$net getName]
}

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
