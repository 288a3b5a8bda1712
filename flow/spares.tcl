# Spare cells for later metal-only fixes, added after global placement

# Group contents
# A metal fix mostly adds or inverts a term of a cone. NAND2 and NOR2 with the inverters give
# any two-input function, a buffer drives a new long wire, AOI22 with an inverter makes a 2:1 mux
# for a new select, and a scan flop adds a register stage. Drives are x1 and x2 because repair may
# not use the weak xp cells, so a fix is built from cells that repair would also have chosen.
set spare_gates {NAND2x1 3 NOR2x1 2 INVx2 2 BUFx2 2 AOI22x1 1}
set spare_flop SDFHx1
set spare_tie TIELOx1
set spare_flavour R
set spare_clock core_clk
set spare_flops 2

# tx_clk flops go only to the groups nearest the loads of the tx_clk port, which lie around the
# transmit FIFO at the south centre.
set spare_local_clock tx_clk
set spare_local_groups 6
set spare_local_flops 2

# Grid
# A 9 x 4 grid over the core (um), for about 1% of the cells. A point on a macro, its halo or a
# placement blockage moves to the nearest place at least spare_clearance (um) clear of them within
# half a pitch, so that the logic beside the macros keeps its groups, and is dropped where there
# is none.
set spare_pitch {35.28 19.035}
set spare_clearance 2.16
# A group takes free sites within this many rows and microns of its point.
set spare_reach_rows 24
set spare_reach 20.0

proc spare_master {cell} {
    set name ${cell}_ASAP7_75t_$::spare_flavour
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    return $master
}

proc spare_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]]} {
        error "spares: no clock port $name with loads"
    }
    return [$bterm getNet]
}

proc spare_inside {boxes x y {margin 0}} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $margin && $x < $x1 + $margin && $y >= $y0 - $margin && $y < $y1 + $margin} {
            return 1
        }
    }
    return 0
}

# Free place nearest a point
# rows holds each row's segments {x0 x1 orient origin} by row index, and taken the occupied
# intervals near the point. Returns {index x orient} of the site that puts the cell's centre
# nearest the point.
proc spare_free_place {rows taken base height site x y width} {
    set best {}
    set best_cost inf
    dict for {index segments} $rows {
        set row_y [expr {$base + $index * $height}]
        set dy [expr {abs($row_y + $height / 2 - $y)}]
        if {$dy >= $best_cost} continue
        set occupied [lsort -integer -index 0 [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]]
        foreach segment $segments {
            lassign $segment x0 x1 orient origin
            set start $x0
            foreach interval [concat $occupied [list [list $x1 $x1]]] {
                lassign $interval low high
                set end [expr {min($low, $x1)}]
                set first [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
                set last [expr {$origin + (($end - $width - $origin) / $site) * $site}]
                if {$first <= $last} {
                    set want [expr {$origin + round(($x - $width / 2.0 - $origin) / $site) * $site}]
                    set place_x [expr {max($first, min($last, $want))}]
                    set cost [expr {abs($place_x + $width / 2.0 - $x) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $index $place_x $orient]
                    }
                }
                set start [expr {max($start, $high)}]
                if {$start >= $x1} break
            }
        }
    }
    return $best
}

proc insert_spares {} {
    global spare_gates spare_flop spare_tie spare_clock spare_flops spare_local_clock
    global spare_local_groups spare_local_flops spare_pitch spare_clearance spare_reach_rows spare_reach macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            error "spares: the block already holds [$inst getName]"
        }
    }

    # Keep-out boxes
    # The instance's own halo is used where it is wider than the flow's.
    set halo [expr {round($macro_halo * $dbu)}]
    set keep_out {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set margin $halo
        set inst_halo [$inst getHalo]
        if {$inst_halo ne "NULL"} {
            set margin [expr {max($margin, [$inst_halo xMin], [$inst_halo yMin], [$inst_halo xMax], [$inst_halo yMax])}]
        }
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                               [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Rows and occupied sites
    set rows [dict create]
    set base inf
    foreach row [$block getRows] {
        set base [expr {min($base, [lindex [$row getOrigin] 1])}]
    }
    set first_row [lindex [$block getRows] 0]
    set height [[$first_row getSite] getHeight]
    set site [[$first_row getSite] getWidth]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x0 y0
        set index [expr {($y0 - $base) / $height}]
        dict lappend rows $index [list $x0 [expr {$x0 + [$row getSiteCount] * [$row getSpacing]}] [$row getOrient]]
    }
    set taken [dict create]
    set boxes $keep_out
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set low [expr {max(0, ($y0 - $base) / $height)}]
        set high [expr {($y1 - $base - 1) / $height}]
        for {set index $low} {$index <= $high} {incr index} {
            dict lappend taken $index [list $x0 $x1]
        }
    }

    # Grid points
    lassign $spare_pitch pitch_x pitch_y
    set core_width [expr {[$core dx] / double($dbu)}]
    set core_height [expr {[$core dy] / double($dbu)}]
    set columns [expr {max(1, round($core_width / $pitch_x))}]
    set lines [expr {max(1, round($core_height / $pitch_y))}]
    set clearance [expr {round($spare_clearance * $dbu)}]
    set step [expr {2 * $height}]
    set reach_x [expr {round($pitch_x * $dbu / 2 / $step) * $step}]
    set reach_y [expr {round($pitch_y * $dbu / 2 / $step) * $step}]
    set points {}
    set moved 0
    set dropped 0
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
            set y [expr {round([$core yMin] + ($line + 0.5) * [$core dy] / $lines)}]
            if {[spare_inside $keep_out $x $y $clearance]} {
                set best {}
                set best_distance inf
                for {set dx -$reach_x} {$dx <= $reach_x} {incr dx $step} {
                    for {set dy -$reach_y} {$dy <= $reach_y} {incr dy $step} {
                        set distance [expr {hypot($dx, $dy)}]
                        if {$distance >= $best_distance} continue
                        set px [expr {$x + $dx}]
                        set py [expr {$y + $dy}]
                        if {$px - $clearance < [$core xMin] || $px + $clearance > [$core xMax]
                            || $py - $clearance < [$core yMin] || $py + $clearance > [$core yMax]
                            || [spare_inside $keep_out $px $py $clearance]} continue
                        set best [list $px $py]
                        set best_distance $distance
                    }
                }
                if {![llength $best]} {
                    incr dropped
                    continue
                }
                lassign $best x y
                incr moved
            }
            lappend points [list [format g%02d_%d $column $line] $x $y]
        }
    }

    # Groups with local flops
    set clock_net [spare_port_net $spare_clock]
    set local_net [spare_port_net $spare_local_clock]
    set sum_x 0.0
    set sum_y 0.0
    set loads [$local_net getITerms]
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    set nearest [lsort -real -index 1 [lmap point $points {
        lassign $point name x y
        list $name [expr {hypot($x - $centre_x, $y - $centre_y)}]
    }]]
    set local_groups [lmap entry [lrange $nearest 0 [expr {$spare_local_groups - 1}]] { lindex $entry 0 }]
    puts [format "spares: %s loads centred at (%.1f, %.1f) um, local flops in %s" $spare_local_clock \
        [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [join $local_groups {, }]]

    # Groups
    set reach [expr {round($spare_reach * $dbu)}]
    set gates {}
    set ties {}
    set tie_nets {}
    foreach point $points {
        lassign $point group x y
        set cells [list [list tie $spare_tie {}]]
        for {set count 0} {$count < $spare_flops} {incr count} {
            lappend cells [list sdfh_$count $spare_flop $clock_net]
        }
        if {$group in $local_groups} {
            for {set count 0} {$count < $spare_local_flops} {incr count} {
                lappend cells [list tx_sdfh_$count $spare_flop $local_net]
            }
        }
        foreach {cell number} $spare_gates {
            set kind [string tolower [lindex [split $cell x] 0]]
            for {set count 0} {$count < $number} {incr count} {
                lappend cells [list ${kind}_$count $cell {}]
            }
        }

        # The rows and occupied intervals near the point, so that each search stays small
        set row_low [expr {($y - $base) / $height - $spare_reach_rows}]
        set row_high [expr {($y - $base) / $height + $spare_reach_rows}]
        set near_rows [dict create]
        set near_taken [dict create]
        for {set index $row_low} {$index <= $row_high} {incr index} {
            if {![dict exists $rows $index]} continue
            foreach segment [dict get $rows $index] {
                lassign $segment origin end orient
                set x0 [expr {max($origin, $x - $reach)}]
                set x1 [expr {min($end, $x + $reach)}]
                if {$x0 < $x1} {
                    dict lappend near_rows $index [list $x0 $x1 $orient $origin]
                }
            }
            if {![dict exists $taken $index]} continue
            foreach interval [dict get $taken $index] {
                lassign $interval low high
                if {$high > $x - $reach && $low < $x + $reach} {
                    dict lappend near_taken $index $interval
                }
            }
        }

        set tie_net {}
        foreach cell $cells {
            lassign $cell suffix cell_name clock
            set master [spare_master $cell_name]
            set width [$master getWidth]
            set place [spare_free_place $near_rows $near_taken $base $height $site $x $y $width]
            if {![llength $place]} {
                error "spares: no free site for spare_${group}_$suffix near ([expr {$x / double($dbu)}],\
                    [expr {$y / double($dbu)}]) um"
            }
            lassign $place index place_x orient
            dict lappend near_taken $index [list $place_x [expr {$place_x + $width}]]

            set name spare_${group}_$suffix
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $place_x [expr {$base + $index * $height}]
            $inst setPlacementStatus PLACED

            if {$suffix eq "tie"} {
                set tie_net [odb::dbNet_create $block spare_${group}_low]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getIoType] eq "OUTPUT"} {
                        $iterm connect $tie_net
                    }
                }
                lappend ties $name
                lappend tie_nets [$tie_net getName]
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock
                } else {
                    $iterm connect $tie_net
                }
            }
            if {$clock eq ""} {
                lappend gates $name
            }
        }
    }

    # Gates and ties are kept from repair and the tree builder. The flops are left free, because
    # the tree builder must move their clock pins to its leaves and stops on a flop that it may
    # not touch. The tie nets are kept whole, or repair would give each pin a tie cell of its own.
    set_dont_touch [get_cells [concat $gates $ties]]
    set_dont_touch [get_nets $tie_nets]

    # Counts by cell, which check_spares holds the block to for the rest of the session
    set groups [llength $points]
    set ::spare_counts [dict create]
    dict set ::spare_counts [[spare_master $spare_tie] getName] $groups
    dict set ::spare_counts [[spare_master $spare_flop] getName] \
        [expr {$groups * $spare_flops + [llength $local_groups] * $spare_local_flops}]
    foreach {cell number} $spare_gates {
        dict incr ::spare_counts [[spare_master $cell] getName] [expr {$groups * $number}]
    }
    puts "spares: $groups groups, $moved of them moved off macros and blockages, $dropped grid points dropped"
    check_spares
}

# The clock port behind a net, through the tree's buffers, inverters and gates
proc spare_clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set drivers [lmap iterm [$net getITerms] {
            expr {[$iterm getIoType] eq "OUTPUT" ? [$iterm getInst] : [continue]}
        }]
        if {[llength $drivers] != 1} break
        set driver [lindex $drivers 0]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Check
# Every spare stands alone: inputs on a tie cell (a flop's clock on a clock port), outputs open,
# gates and ties dont_touch and flops not, and as many of each cell as insert_spares made.
proc check_spares {} {
    set block [ord::get_db_block]
    set counts [dict create]
    set faults {}
    set spares 0
    set others 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {![string match spare_* $name]} {
            if {[$master getType] ni {CORE_WELLTAP ENDCAP BLOCK}} {
                incr others
            }
            continue
        }
        dict incr counts [$master getName]
        set tie [expr {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}}]
        set flop [$master isSequential]
        if {!$tie} {
            incr spares
        }
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
        }
        if {[$inst isDoNotTouch] == $flop} {
            lappend faults "$name is [expr {$flop ? {} : {not }}]dont_touch"
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {[$iterm getIoType] eq "OUTPUT"} {
                if {$tie} {
                    if {$net eq "NULL"} {
                        lappend faults "$name/$pin drives nothing"
                    }
                } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    lappend faults "$name/$pin drives [$net getName]"
                }
                continue
            }
            if {$net eq "NULL"} {
                lappend faults "$name/$pin is open"
                continue
            }
            if {$flop && $pin eq "CLK"} {
                if {[spare_clock_port $net] eq ""} {
                    lappend faults "$name/CLK is on [$net getName], which reaches no clock port"
                }
                continue
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other getIoType] eq "OUTPUT"} {
                    lappend drivers [[[$other getInst] getMaster] getType]
                }
            }
            if {[llength [$net getBTerms]] || [llength $drivers] != 1 || [lindex $drivers 0] ni {CORE_TIELOW CORE_TIEHIGH}} {
                lappend faults "$name/$pin is on [$net getName], which no single tie cell drives"
            }
        }
    }
    set expected [expr {[info exists ::spare_counts] ? $::spare_counts : {}}]
    dict for {cell number} $expected {
        set found [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
        if {$found != $number} {
            lappend faults "$found spares of $cell where $number were made"
        }
    }
    if {!$spares} {
        lappend faults "no spare cells"
    }

    puts [format "spares: %d spare cells, %.2f%% of the %d other cells, not counting taps and macros" \
        $spares [expr {100.0 * $spares / max(1, $others)}] $others]
    foreach cell [lsort [dict keys $counts]] {
        puts [format "  %-22s %5d" $cell [dict get $counts $cell]]
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] {
            puts "spares: $fault"
        }
        error "spares: [llength $faults] faults"
    }
    puts "spares: every input tied or clocked, every output open"
}
