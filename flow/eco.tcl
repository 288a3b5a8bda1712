# Functional ECO on the start's routed block, from the patch that scripts/eco_patch writes

source [file join [file dirname [info script]] settings.tcl]
read_corner_libraries
read_db $::env(START_DB)
read_mode_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set reports $route_dir/reports
file mkdir $reports

# Start state
# Every instance but the fill, with its master and place, for the figures at the end. The fill
# goes for the edits and comes back where no new cell stands.
set fill_patterns $fill_cells
proc is_fill {master_name} {
    foreach pattern $::fill_patterns {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}

set start_cells [dict create]
set start_fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_fill $master]} {
        lappend start_fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    } else {
        dict set start_cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
}
puts "eco: [dict size $start_cells] start cells, [llength $start_fill] fill cells taken out"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Patch
set patch [open $::env(ECO_PATCH)]
set lines {}
while {[gets $patch line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend lines $line
}
close $patch

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the start"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# Nets whose pins change are rerouted; new nets are routed from scratch.
set touched [dict create]
set new_nets [dict create]
set new_cells [dict create]
set tie_count 0

proc touch {net} {
    if {$net ne "NULL" && ![dict exists $::new_nets [$net getName]]} {
        dict set ::touched [$net getName] 1
    }
}

proc new_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        dict set ::new_nets $name 1
    }
    return $net
}

proc new_inst {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name"
    }
    dict set ::new_cells [$inst getName] 1
    return $inst
}

# The net that a patch connection names. An input port is taken behind its port buffer, and
# each constant gets a tie cell of its own beside its load.
proc resolve {ref} {
    lassign $ref kind name pin
    switch $kind {
        net {
            return [new_net $name]
        }
        pin {
            set iterm [find_iterm [find_inst $name] $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net "eco_net_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [[ord::get_db_block] findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco: no input port $name"
            }
            set net [$bterm getNet]
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend sinks $iterm
                }
            }
            if {[llength $sinks] == 1} {
                set buffer [[lindex $sinks 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    return [[$buffer findITerm Y] getNet]
                }
            }
            return $net
        }
        const {
            incr ::tie_count
            set inst [new_inst [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] "eco_tie_$::tie_count"]
            set net [new_net "eco_tie_net_$::tie_count"]
            [$inst findITerm [expr {$name ? "H" : "L"}]] connect $net
            return $net
        }
    }
    error "eco: unknown connection $ref"
}

# Registers
# Kept registers must all be in the start. New flops become their scan twins, as
# flow/scan_swap.tcl makes them, and a register of another kind is rebuilt in place.
proc scan_master {master_name} {
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
        return SDF${edge}x${drive}_ASAP7_75t_$flavour
    }
    return $master_name
}

set kept 0
set new_registers {}
set removed_registers {}
set clock_sinks {}
foreach line $lines {
    switch [lindex $line 0] {
        kept {
            find_inst [lindex $line 1]
            incr kept
        }
        remove_register {
            lappend removed_registers [find_inst [lindex $line 1]]
        }
        rebuild_register {
            lassign $line - name master_name
            set old [find_inst $name]
            set name [$old getName]
            set inst [new_inst [scan_master $master_name] "${name}__eco"]
            foreach iterm [$old getITerms] {
                set net [$iterm getNet]
                set twin [$inst findITerm [[$iterm getMTerm] getName]]
                if {$net ne "NULL" && $twin ne "NULL"} {
                    $twin connect $net
                    touch $net
                }
            }
            $inst setOrient [$old getOrient]
            $inst setLocation {*}[$old getLocation]
            $inst setPlacementStatus PLACED
            dict set start_cells $name [lreplace [dict get $start_cells $name] 0 0 [scan_master $master_name]]
            odb::dbInst_destroy $old
            $inst rename $name
            dict unset new_cells "${name}__eco"
            lappend new_registers $inst
        }
        add_register {
            set outputs [lassign $line - name master_name clock_pin clock]
            set inst [new_inst [scan_master $master_name] [string map {[ \\[ ] \\]} $name]]
            foreach output $outputs {
                lassign $output pin - net_name
                [find_iterm $inst $pin] connect [new_net $net_name]
            }
            lappend new_registers $inst
            lappend clock_sinks [list [find_iterm $inst $clock_pin] $clock]
        }
        clock {
            lassign $line - name pin clock
            set iterm [find_iterm [find_inst $name] $pin]
            touch [$iterm getNet]
            $iterm disconnect
            lappend clock_sinks [list $iterm $clock]
        }
    }
}
puts "eco: $kept kept registers found, [llength $new_registers] added or rebuilt, [llength $removed_registers] to remove"

# New gates
foreach line $lines {
    if {[lindex $line 0] ne "cell"} continue
    set connections [lassign $line - name master_name]
    set inst [new_inst $master_name $name]
    foreach connection $connections {
        lassign $connection pin ref
        set net [resolve $ref]
        touch $net
        [find_iterm $inst $pin] connect $net
    }
}

# Endpoints
# Each takes the net of its new cone. An output port keeps its port buffer, whose input moves.
set loosened {}
foreach line $lines {
    if {[lindex $line 0] ne "endpoint"} continue
    lassign $line - kind owner pin ref
    set net [resolve $ref]
    touch $net
    if {$kind eq "port"} {
        set bterm [$block findBTerm $owner]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "eco: no output port $owner"
        }
        set driver [[$bterm getNet] getFirstDriverTerm]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
                && [llength [[$bterm getNet] getITerms]] == 1} {
            set iterm [[$driver getInst] findITerm A]
        } else {
            set iterm [new_inst BUFx2_ASAP7_75t_R "eco_port_buffer_[dict size $new_cells]"]
            if {$driver ne "NULL"} {
                lappend loosened [$driver getNet]
                $driver disconnect
            }
            [[$iterm getInst] findITerm Y] connect [$bterm getNet]
            set iterm [[$iterm getInst] findITerm A]
        }
    } else {
        set iterm [find_iterm [find_inst $owner] $pin]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend loosened $old
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
}

# Removed registers
# Each leaves its chain, whose next flop takes over its scan input.
proc chain_flops {} {
    set chains {}
    set file [open $::env(START_CHAINS)]
    while {[gets $file line] >= 0} {
        if {[string index $line 0] eq "#" || $line eq ""} continue
        if {[string index $line 0] ne " "} {
            lappend chains [list [lindex $line 0] [lindex $line 1] {}]
        } else {
            set chain [lindex $chains end]
            lset chain 2 [concat [lindex $chain 2] [list [string trim $line]]]
            lset chains end $chain
        }
    }
    close $file
    return $chains
}
set chains [chain_flops]

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

foreach inst $removed_registers {
    set name [plain_name $inst]
    set scan_in [$inst findITerm SI]
    set scan_out [$inst findITerm QN]
    foreach iterm [list $scan_in $scan_out] {
        if {$iterm ne "NULL"} {
            touch [$iterm getNet]
        }
    }
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && [$scan_out getNet] ne "NULL"} {
        set previous [$scan_in getNet]
        foreach iterm [[$scan_out getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                $iterm disconnect
                $iterm connect $previous
            }
        }
        foreach bterm [[$scan_out getNet] getBTerms] {
            $bterm disconnect
            $bterm connect $previous
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} {
            lappend loosened [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set index 0
    foreach chain $chains {
        lset chains $index 2 [lsearch -all -inline -not -exact [lindex $chain 2] $name]
        incr index
    }
}

# Dead logic
# A net left without loads takes its driver with it, and so on up the cone, whatever made the
# driver: synthesis, repair or the hold fix of a replaced path.
set swept 0
set pending $loosened
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    # A net can come up again after it is gone.
    if {[catch {$net getName}]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]] || [$net isSpecial]} continue
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL" && [llength [$net getITerms]]} continue
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        set outputs_used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set outputs_used 1
            }
        }
        if {$outputs_used} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
                touch [$iterm getNet]
            }
        }
        if {[dict exists $new_cells [$inst getName]]} {
            dict unset new_cells [$inst getName]
        }
        odb::dbInst_destroy $inst
        incr swept
    }
    dict unset touched [$net getName]
    dict unset new_nets [$net getName]
    odb::dbNet_destroy $net
}
set expected 0
set stayed {}
foreach line $lines {
    if {[lindex $line 0] ne "remove"} continue
    incr expected
    if {[$block findInst [lindex $line 1]] ne "NULL"} {
        lappend stayed [lindex $line 1]
    }
}
puts "eco: $swept dead cells swept, [expr {$expected - [llength $stayed]}] of the $expected that the patch\
    names among them"
if {[llength $stayed]} {
    puts "eco: still driving loads: [lrange $stayed 0 19]"
}

# Placement
# A new cell starts at the middle of the cells it connects to, new ones by their last
# estimate, over a few rounds. Start cells are locked while the legalizer finds sites for the
# new ones, so that nothing of the start moves.
proc spot {inst places {fanout 40}} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $fanout} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            set name [$neighbour getName]
            if {[dict exists $places $name]} {
                lassign [dict get $places $name] x y
            } elseif {[$neighbour isPlaced]} {
                lassign [$neighbour getLocation] x y
            } else {
                continue
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {!$count} {
        return [expr {$fanout < 1000000 ? [spot $inst $places 1000000] : {}}]
    }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

proc place_new {cells} {
    set core [[ord::get_db_block] getCoreArea]
    set places [dict create]
    for {set round 0} {$round < 6} {incr round} {
        foreach name $cells {
            set inst [[ord::get_db_block] findInst $name]
            set place [spot $inst $places]
            if {[llength $place]} {
                dict set places $name $place
            }
        }
    }
    foreach name $cells {
        set inst [[ord::get_db_block] findInst $name]
        if {![dict exists $places $name]} {
            error "eco: $name connects to nothing placed"
        }
        lassign [dict get $places $name] x y
        set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
        set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Start cells must stay where they are through every step.
proc check_start_places {step} {
    set moved {}
    dict for {name entry} $::start_cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        lassign $entry - x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            lappend moved "$name ([$inst getPlacementStatus])"
        }
    }
    if {[llength $moved]} {
        puts "eco: $step moved [llength $moved] start cells: [lrange $moved 0 19]"
    }
}

proc lock_start {} {
    set ::locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
}

proc unlock_start {} {
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
    set ::locked {}
}

proc legalize {} {
    lock_start
    detailed_placement
    unlock_start
}

set unplaced {}
foreach name [dict keys $new_cells] {
    if {![[$block findInst $name] isPlaced]} {
        lappend unplaced $name
    }
}
place_new $unplaced

# A new gate in front of a synchronizer's first stage (the stage's clear) sits beside it, as in
# the start, so that the crossing bits keep their spread.
foreach name $unplaced {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[string match {*_sync.stage1_q*} [[$load getInst] getName]] && [[$load getMTerm] getName] eq "D"} {
                $inst setLocation {*}[[$load getInst] getLocation]
            }
        }
    }
}

# Crossing launches
# The wire from a flop that launches a bit toward another clock, through the few cells before
# that clock's synchronizer, stays as light as in the start: new logic of the launching clock
# that hangs on one of its nets goes behind a buffer beside the net's driver. Hung on the nets
# themselves, that logic lengthened the crossing wires and slowed and spread the Gray buses.
proc is_sequential {inst} {
    [$inst getMaster] isSequential
}

# The clock port at the root of a flop's clock pin
set clock_roots [dict create]
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set seen {}
    while {$net ne "NULL" && [$net getName] ni $seen} {
        lappend seen [$net getName]
        if {[dict exists $::clock_roots [$net getName]]} {
            return [dict get $::clock_roots [$net getName]]
        }
        foreach bterm [$net getBTerms] {
            dict set ::clock_roots [lindex $seen 0] [$bterm getName]
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# Nets that reach a first stage within three cells, with the first stage's clock
set to_first_stage [dict create]
foreach inst [$block getInsts] {
    if {![string match {*_sync.stage1_q*} [$inst getName]] || [$inst findITerm D] eq "NULL"} continue
    set capture [clock_of $inst]
    set pending [list [list [[$inst findITerm D] getNet] 0]]
    set visited {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [$net getName] in $visited} continue
        lappend visited [$net getName]
        dict lappend to_first_stage [$net getName] $capture
        if {$depth >= 3} continue
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal] || [is_sequential $driver]} continue
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending [list [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
}

proc crosses {net clock} {
    if {$net eq "NULL" || ![dict exists $::to_first_stage [$net getName]]} {
        return 0
    }
    foreach capture [dict get $::to_first_stage [$net getName]] {
        if {$capture ne $clock} {
            return 1
        }
    }
    return 0
}

proc leads_across {load clock} {
    set inst [$load getInst]
    if {[is_sequential $inst]} {
        return [expr {[string match {*_sync.stage1_q*} [$inst getName]] && [clock_of $inst] ne $clock}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [crosses [$iterm getNet] $clock]} {
            return 1
        }
    }
    return 0
}

set crossing_nets {}
foreach inst [$block getInsts] {
    set launch 0
    foreach pattern $crossing_launches {
        if {[string match $pattern [$inst getName]]} {
            set launch 1
        }
    }
    if {!$launch} continue
    set clock [clock_of $inst]
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pending [list [$iterm getNet] 0]
        }
    }
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {![crosses $net $clock] || [lsearch -exact -index 0 $crossing_nets $net] >= 0} continue
        lappend crossing_nets [list $net $clock]
        if {$depth >= 2} continue
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [is_sequential $cell]} continue
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
}

set launch_buffers 0
foreach entry $crossing_nets {
    lassign $entry net clock
    set moved {}
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [dict exists $new_cells [[$iterm getInst] getName]]
                && ![leads_across $iterm $clock]} {
            lappend moved $iterm
        }
    }
    if {![llength $moved] || $driver eq "NULL"} continue
    set buffer [new_inst $crossing_buffer "eco_launch_buffer_$launch_buffers"]
    set behind [new_net "eco_launch_net_$launch_buffers"]
    incr launch_buffers
    foreach load $moved {
        $load disconnect
        $load connect $behind
    }
    [find_iterm $buffer A] connect $net
    [find_iterm $buffer Y] connect $behind
    touch $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    # Repair would take the buffer out again to speed up the logic behind it
    $buffer setDoNotTouch 1
}
puts "eco: [llength $crossing_nets] crossing nets, $launch_buffers of them keep their new loads behind a buffer"

legalize
check_start_places "the first placement"

# Clock sinks
# A new sink joins the leaf buffer of its clock nearest to it, as the SRAM clock pins do in
# flow/cts.tcl.
proc leaf_buffers {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set leaf 0
            foreach load [[$output getNet] getITerms] {
                set master [[$load getInst] getMaster]
                if {[$master isSequential] && ![$master isBlock]} {
                    set leaf 1
                    break
                }
            }
            if {$leaf} {
                lappend found $inst
            } else {
                lappend pending [$output getNet]
            }
        }
    }
    return $found
}

set leaves [dict create]
foreach sink $clock_sinks {
    lassign $sink iterm clock
    if {![dict exists $leaves $clock]} {
        set bterm [$block findBTerm $clock]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "eco: no clock port $clock"
        }
        dict set leaves $clock [leaf_buffers [$bterm getNet]]
    }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set best ""
    foreach leaf [dict get $leaves $clock] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: $clock has no leaf buffer"
    }
    set net [[$best findITerm Y] getNet]
    $iterm connect $net
    touch $net
    puts "eco: [[$iterm getInst] getName] on [$best getName]"
}

# Scan
# A new scan flop joins a chain of its clock where it adds the least wire, never behind the
# last flop, so that no chain ends anew. Falling-edge flops stay ahead of rising-edge ones,
# and scan_en comes from the net of the neighbour's SE.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc falling {inst} {
    string match SDFL* [[$inst getMaster] getName]
}

foreach inst $new_registers {
    if {[$inst findITerm SI] eq "NULL" || [[$inst findITerm SI] getNet] ne "NULL"} continue
    set clock ""
    foreach sink $clock_sinks {
        if {[[lindex $sink 0] getInst] eq $inst} {
            set clock [lindex $sink 1]
        }
    }
    set here [centre $inst]
    set best {}
    set index 0
    foreach chain $chains {
        lassign $chain number chain_clock flops
        if {$chain_clock eq $clock} {
            set previous_place [centre [find_inst [lindex $flops 0]]]
            set previous_edge L
            for {set position 0} {$position < [llength $flops]} {incr position} {
                set next [find_inst [lindex $flops $position]]
                set next_place [centre $next]
                set next_edge [expr {[falling $next] ? "L" : "H"}]
                set fits [expr {[falling $inst] ? $previous_edge eq "L" : $next_edge eq "H"}]
                if {$fits} {
                    set cost [expr {[distance $previous_place $here] + [distance $here $next_place]
                                    - [distance $previous_place $next_place]}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $index $position]
                    }
                }
                set previous_place $next_place
                set previous_edge $next_edge
            }
        }
        incr index
    }
    if {![llength $best]} {
        error "eco: no chain of $clock takes [$inst getName]"
    }
    lassign $best cost index position
    set chain [lindex $chains $index]
    set next [find_inst [lindex $chain 2 $position]]
    set scan_net [[$next findITerm SI] getNet]
    touch $scan_net
    [$inst findITerm SI] connect $scan_net
    [$next findITerm SI] disconnect
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [new_net "scan_q_[$inst getName]"]
        [$inst findITerm QN] connect $output
    }
    [$next findITerm SI] connect $output
    set enable [[$next findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    touch $enable
    lset chains $index 2 [linsert [lindex $chain 2] $position [plain_name $inst]]
    puts "eco: [$inst getName] in chain [lindex $chain 0] ahead of [$next getName]"
}

set file [open $route_dir/scan_chains.txt w]
puts $file "# chain clock length, then each flop from scan_in to scan_out"
foreach chain $chains {
    lassign $chain number clock flops
    puts $file "$number $clock [llength $flops]"
    foreach flop $flops {
        puts $file "  $flop"
    }
}
close $file

# Timing repair of the new logic
# Start cells and the nets that the edit left alone are dont_touch, so repair sizes and
# buffers only new cells and the nets that gained or lost pins. The start cells are locked as
# well, since repair shifts dont_touch cells to make room for its buffers.
estimate_parasitics -placement
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $new_nets $name] && ![dict exists $touched $name] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
lock_start
repair_design
check_start_places repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
unlock_start
check_start_places repair_timing
set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict set new_cells $name 1
        lappend repaired $name
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $touched [$net getName]]
            && [llength [$net getITerms]] > 1} {
        dict set new_nets [$net getName] 1
    }
}
set changed {}
foreach inst $held_cells {
    if {[catch {$inst getName} name]} {
        lappend changed "(a removed cell)"
    } elseif {[[$inst getMaster] getName] ne [dict get $before $name]} {
        lappend changed "$name ([dict get $before $name] to [[$inst getMaster] getName])"
    }
}
if {[llength $changed]} {
    error "eco: repair changed [llength $changed] held cells: [lrange $changed 0 9]"
}
foreach object [concat $held_cells $held_nets] {
    $object setDoNotTouch 0
}
puts "eco: repair added [llength $repaired] cells"
set unplaced {}
foreach name $repaired {
    if {![[$block findInst $name] isPlaced]} {
        lappend unplaced $name
    }
}
place_new $unplaced
legalize
check_start_places "the placement of the repair cells"
check_placement -verbose

# Routing
# Only nets whose pins changed lose their wires; new nets have none yet.
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $rerouted nets lose their wires, [dict size $new_nets] new nets"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# A pin without an access point (DRT-1231) can stop the router on a net the edit did not touch.
# Its wires go too, and the route runs once more.
proc route {} {
    detailed_route -output_drc $::reports/eco_drc.rpt -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer $::max_routing_layer -verbose 1
}
if {[catch route message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    puts "eco: $message"
    set cleared 0
    foreach word [regexp -all -inline {\S+} $message] {
        set word [string trim $word ".,:;()'\""]
        set pin_parts [split $word /]
        set net NULL
        if {[llength $pin_parts] == 2 && [$block findInst [lindex $pin_parts 0]] ne "NULL"} {
            set iterm [[$block findInst [lindex $pin_parts 0]] findITerm [lindex $pin_parts 1]]
            if {$iterm ne "NULL"} {
                set net [$iterm getNet]
            }
        } elseif {[$block findNet $word] ne "NULL"} {
            set net [$block findNet $word]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
            incr cleared
        }
    }
    if {!$cleared} {
        error "eco: the router's DRT-1231 names no routed net"
    }
    route
}

# Antennas
# Rerouted long nets can break the antenna rules again. Repair and routing take turns up to
# three times, although the kit's LEF has no antenna rules and the check is expected to find
# nothing.
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
for {set round 0} {$antennas && $round < 3} {incr round} {
    repair_antennas
    route
    set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
}
if {$antennas} {
    error "eco: $antennas antenna violations, see $reports/eco_antenna.rpt"
}

# The router's report holds the violations left at its end and is empty when none are.
set file [open $reports/eco_drc.rpt]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type} $text]
if {[string trim $text] ne "" && !$violations} {
    error "eco: cannot read $reports/eco_drc.rpt"
}

# Figures
set added 0
set removed 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[is_fill $master]} continue
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] start_master x y orient
    if {$master ne $start_master} {
        incr resized
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
        puts "eco: start cell $name moved"
    }
}
set file [open $reports/eco_removed.txt w]
dict for {name entry} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        puts $file [string map {\\ {}} $name]
    }
}
close $file

# Fill
# The start's fill comes back wherever its sites are still free, and new fill closes the gaps
# that are left. Cells are looked up by row, each row's spans sorted by their left edge.
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set row_origin [lindex [$row getOrigin] 1]
set occupied [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set y [expr {[$box yMin] - ([$box yMin] - $row_origin) % $row_height}]
    for {} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}
dict for {y spans} $occupied {
    dict set occupied $y [lsort -integer -index 0 $spans]
}

set restored 0
foreach entry $start_fill {
    lassign $entry name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    if {[dict exists $occupied $y]} {
        set spans [dict get $occupied $y]
        set index [lsearch -bisect -integer -index 0 $spans [expr {$x_max - 1}]]
        if {$index >= 0 && [lindex $spans $index 1] > $x} continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose

set fill_after 0
foreach inst [$block getInsts] {
    incr fill_after [is_fill [[$inst getMaster] getName]]
}

set summary [open $reports/eco.txt w]
foreach {label value} [list \
    "cells added" $added "cells removed" $removed "cells resized" $resized "start cells moved" $moved \
    "repair cells" [llength $repaired] "nets rerouted" $rerouted "new nets" [dict size $new_nets] \
    "fill kept" "$restored of [llength $start_fill]" "fill after" $fill_after \
    "route violations" $violations] {
    puts $summary [format "%-18s %s" $label $value]
    puts "eco: $label $value"
}
close $summary
if {$moved} {
    error "eco: $moved start cells moved"
}
if {$violations} {
    error "eco: $violations routing violations, see $reports/eco_drc.rpt"
}

write_db $route_dir/4_eco.odb
