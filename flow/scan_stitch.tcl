# Clock gates split by place, then scan chains stitched by location after global placement, and a
# buffer tree on scan_en

source [file join [file dirname [info script]] settings.tcl]
read_libraries
read_db $build_dir/4_place_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gate clones
source [file join [file dirname [info script]] gate_clones.tcl]
split_gates scan_stitch

# Clock of each scan flop
# The clock pin's net is followed back through clock gates and buffers to a clock port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstDriverTerm]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni $chain_clocks} {
        error "scan_stitch: [$inst getName] is clocked from '$clock', which no chain takes"
    }
    lassign [centre $inst] x y
    dict lappend flops $clock [list $inst $x $y $edge]
}

# Chain order
# A clock with several chains is cut into bands of equal count by height. Each chain runs
# west to east, as its scan_in and scan_out pins lie on the west and east edges, and snakes up
# and down through columns one strap pitch wide. Falling-edge flops come first in their chain,
# so that a bit never passes two flops in one cycle.
proc snake {members} {
    global strap_pitch dbu
    set column [expr {round($strap_pitch * $dbu)}]
    set keyed {}
    foreach member $members {
        lassign $member inst x y edge
        set slot [expr {$x / $column}]
        lappend keyed [list [expr {$edge eq "L" ? 0 : 1}] $slot [expr {$slot % 2 ? -$y : $y}] $member]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $entry 3 }
}

set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set count [llength [lsearch -all $chain_clocks $clock]]
    set members [lsort -integer -index 2 [dict get $flops $clock]]
    set size [expr {double([llength $members]) / $count}]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {round($band * $size)}]
        set last [expr {round(($band + 1) * $size) - 1}]
        dict lappend chains $clock [snake [lrange $members $first $last]]
    }
}

# A chain must not end on a synchronizer's first stage, whose output would then also reach
# scan_out: the last flop that is no first stage moves to the end.
proc settle_end {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *stage1_q* [[lindex $chain $index 0] getName]]} {
            set tail [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $tail]]
        }
    }
    error "scan_stitch: a chain holds only synchronizer first stages"
}

# Stitching
# Chain i runs from scan_in[i] to scan_out[i]. SDFH has only QN, so every stage inverts what
# it shifts. The RTL ties scan_out low, so its buffer from the tie cell goes.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set loads {}
set report [open $build_dir/scan_chains.txt w]
puts $report "# chain clock length, then each flop from scan_in to scan_out"
set index 0
foreach clock $chain_clocks {
    set chain [settle_end [lindex [dict get $chains $clock] 0]]
    dict set chains $clock [lrange [dict get $chains $clock] 1 end]

    set net [port_net "scan_in\[$index\]"]
    foreach member $chain {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
            [$inst findITerm QN] connect $net
        }
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set input [$driver findITerm A]
                set source [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
                odb::dbInst_destroy $driver
                if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
                    odb::dbInst_destroy [[lindex [$source getITerms] 0] getInst]
                }
            }
        }
        if {![llength [$tied getITerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net

    puts $report "$index $clock [llength $chain]"
    foreach member $chain {
        lappend loads [list [[lindex $member 0] findITerm SE] {*}[lrange $member 1 2]]
        puts $report "  [string map {\\ {}} [[lindex $member 0] getName]]"
    }
    incr index
}
close $report

# Clock gate test enables
# Every clock gate's test enable is on scan_en since the scan swap. They join the tree after the
# flops, taken from west to east.
set gate_loads {}
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    lappend gate_loads [list $test_enable {*}[centre $inst]]
}
lappend loads {*}[lsort -integer -index 1 $gate_loads]

# Placement may have buffered scan_en while it held only the gates. Those buffers and inverters now drive
# nothing and go, from the leaves up.
proc scan_en_buffers {} {
    set found {}
    set pending [list [port_net scan_en]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            lappend found $inst
            set driven [[$inst findITerm Y] getNet]
            if {$driven ne "NULL"} {
                lappend pending $driven
            }
        }
    }
    return $found
}

set unloaded 1
while {$unloaded} {
    set unloaded 0
    foreach inst [scan_en_buffers] {
        set driven [[$inst findITerm Y] getNet]
        if {$driven ne "NULL" && [llength [$driven getITerms]] > 1} continue
        if {$driven ne "NULL"} {
            odb::dbNet_destroy $driven
        }
        odb::dbInst_destroy $inst
        incr unloaded
    }
}

# scan_en tree
# Flops are taken in chain order, so neighbours share a buffer. Each level drives at most
# scan_en_fanout pins, placed at the middle of its loads, up to one buffer at the port.
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set level 0
while {1} {
    set groups [expr {([llength $loads] + $scan_en_fanout - 1) / $scan_en_fanout}]
    set next {}
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $scan_en_fanout}] [expr {($group + 1) * $scan_en_fanout - 1}]]
        set name "scan_en_buffer_${level}_$group"
        set inst [odb::dbInst_create $block $buffer $name]
        set net [odb::dbNet_create $block "scan_en_${level}_$group"]
        [$inst findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member iterm x y
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend next [list [$inst findITerm A] $x $y]
    }
    set loads $next
    incr level
    if {[llength $loads] == 1} break
}
[lindex $loads 0 0] connect [port_net scan_en]
global_connect

set stray [lmap iterm [[port_net scan_en] getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
if {[llength $stray] != 1} {
    error "scan_stitch: scan_en drives [join $stray {, }]; only its tree's root may be there"
}
puts "scan_stitch: [llength $chain_clocks] chains, scan_en tree of $level levels with [llength $gate_loads] clock gates"
write_db $build_dir/5_scan_stitch.odb
write_def $build_dir/5_scan_stitch.def
write_verilog $build_dir/5_scan_stitch.v
