# Clock gate clones, by place
# A gate drives its registers directly, with no tree behind it, so their spread sets the slew
# and delay of its net. The registers of a gate whose spread (half the perimeter of their box)
# is over gate_spread are cut in two at the median of the longer side, again and again, and
# each part beyond the first gets a copy of the gate, with the same clock, enable and test
# enable. Every gate then moves to the middle of its registers' clock pins (an SRAM gate to the
# macro's pin): the placer had left some next to their clock port, 80 um from the registers that
# they drive. Legal placement can move registers far from where global placement put them, so
# the split is made again on legal places.
proc spread {members} {
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
         [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_by_place {members limit} {
    lassign [spread $members] width height
    if {[llength $members] < 2 || $width + $height <= $limit} {
        return [list $members]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $members]
    set middle [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 [expr {$middle - 1}]] $limit] [split_by_place [lrange $sorted $middle end] $limit]
}

proc split_gates {stage} {
    global gate_spread
    set block [ord::get_db_block]
    set limit [expr {round($gate_spread * [$block getDbUnitsPerMicron])}]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICGx* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set clones 0
    foreach gate $gates {
        set members {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set box [$iterm getBBox]
            lappend members [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set parts [split_by_place $members $limit]
        set index 0
        foreach part [lrange $parts 1 end] {
            incr index
            while {[$block findInst "[$gate getName]_clone$index"] ne "NULL"} {
                incr index
            }
            set name "[$gate getName]_clone$index"
            set clone [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "${name}_gclk"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            set sum_x 0
            set sum_y 0
            foreach member $part {
                lassign $member iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            $clone setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
            $clone setPlacementStatus PLACED
            incr clones
        }
        set sum_x 0
        set sum_y 0
        foreach member [lindex $parts 0] {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        $gate setLocation [expr {$sum_x / [llength [lindex $parts 0]]}] [expr {$sum_y / [llength [lindex $parts 0]]}]
    }
    puts "$stage: [llength $gates] clock gates, $clones clones for registers spread over $gate_spread um"
}
