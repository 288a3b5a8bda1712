# Checks after global placement: constraints in one mode, and in func also macros and supplies

source [file join [file dirname [info script]] settings.tcl]
read_libraries
read_db $build_dir/5_scan_stitch.odb
set mode $::env(CHECK_MODE)
read_sdc constraints/$mode.sdc

set checks $build_dir/checks
file mkdir $checks
set block [ord::get_db_block]
set failures {}

# Unconstrained endpoints
# A scan input pin is timed in shift mode only, and a functional one may be cut there, so an
# endpoint fails only if neither mode times it: shift runs second and compares with func.
check_setup -verbose -unconstrained_endpoints > $checks/unconstrained_$mode.txt
proc endpoints {file} {
    set found {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string match "  *" $line]} {
            lappend found [string trim $line]
        }
    }
    close $channel
    return $found
}
set loose [endpoints $checks/unconstrained_$mode.txt]
puts "check: [llength $loose] endpoints unconstrained in $mode"
if {$mode eq "shift"} {
    set in_func [endpoints $checks/unconstrained_func.txt]
    set never [lmap pin $loose { expr {$pin in $in_func ? $pin : [continue]} }]
    if {[llength $never]} {
        lappend failures "[llength $never] endpoints are unconstrained in both modes, first [lrange $never 0 4]"
    }
}

if {$mode eq "func"} {
    # Macros
    # Each SRAM lies in the core on the row and site grid, turned R0 or MY only, and fixed.
    set core [$block getCoreArea]
    set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
    set row [expr {round(0.270 * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MY}} {
            lappend failures "$name is turned [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "$name leaves the core"
        }
        if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
            lappend failures "$name is off the site and row grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend failures "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "check: [expr {[llength $boxes] / 2}] macros"

    # Supplies
    # Every supply pin must be on its net, and each net's grid whole.
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {[incr open] <= 5} {
                    lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$open} {
        lappend failures "$open supply pins are unconnected"
    }
    # Cells are not legal yet and miss the rails, so the grid itself is checked as at floorplan.
    foreach net {VDD VSS} {
        check_power_grid -net $net -floorplanning
    }
}

if {[llength $failures]} {
    error "check ($mode): [join $failures {; }]"
}
set result [open $checks/$mode.txt w]
puts $result "$mode: constraints checked, [llength $loose] endpoints untimed in this mode only"
close $result
