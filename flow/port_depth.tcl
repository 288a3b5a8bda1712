# Logic between each signal port and its first or last register on the routed database, functional mode at SS

source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(CENSUS_DIR)
file mkdir $out_dir

read_libraries SS
# CENSUS_STAGE names an earlier database of the route folder (1_cts, 2_global_route), which is
# timed on estimated wires instead of the router's extraction.
set stage [expr {[info exists ::env(CENSUS_STAGE)] ? $::env(CENSUS_STAGE) : "final"}]
read_db $route_dir/$stage.odb
if {$stage eq "final"} {
    read_spef $route_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
if {$stage ne "final"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics [expr {$stage eq "1_cts" ? "-placement" : "-global_routing"}]
}

# Depth of a path
# Cells between the port and the register, and how many of them are logic rather than buffers,
# inverters or hold delay cells. The path's pins run from the endpoint back to the clock source,
# so the count stops at the startpoint.
set block [ord::get_db_block]
proc path_depth {path start_pin endpoint_pin} {
    global block
    set cells {}
    foreach pin [$path pins] {
        set name [get_full_name $pin]
        if {$name eq $start_pin} {
            break
        }
        if {[string first / $name] < 0} {
            continue
        }
        set instance [string range $name 0 [expr {[string last / $name] - 1}]]
        if {$instance ni $cells} {
            lappend cells $instance
        }
    }
    set register [string range $endpoint_pin 0 [expr {[string last / $endpoint_pin] - 1}]]
    set cells [lsearch -all -inline -exact -not $cells $register]
    set logic 0
    foreach instance $cells {
        set master [[$block findInst $instance] getMaster]
        if {![regexp {^(BUF|INV|HB[0-9])} [$master getName]] && ![$master isSequential]} {
            incr logic
        }
    }
    list [llength $cells] $logic
}

# Ports by group
# Clock and scan ports are left out: clocks have no data path, and the scan ports are timed in
# shift mode only.
set file [open $out_dir/port_depth.txt w]
puts $file [format "%-16s %-4s %6s %6s %6s %8s  %s" port dir ports ends logic cells "deepest path"]
set groups [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[regexp {^(core_clk|tx_clk|rx_clk[0-3]|scan_)} $name]} {
        continue
    }
    set direction [get_property $port direction]
    set group [regsub {\[[0-9]+\]$} $name ""]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $side $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint]
    if {![dict exists $groups $group]} {
        dict set groups $group [list $direction 0 0 -1 0 ""]
    }
    lassign [dict get $groups $group] direction ports count logic cells deepest
    incr ports
    foreach end $ends {
        set path [$end path]
        set endpoint [get_full_name [$path pin]]
        lassign [path_depth $path [get_full_name [$end startpoint]] $endpoint] path_cells path_logic
        incr count
        if {$path_logic > $logic || ($path_logic == $logic && $path_cells > $cells)} {
            set logic $path_logic
            set cells $path_cells
            set deepest "[get_full_name [$end startpoint]] -> $endpoint"
        }
    }
    dict set groups $group [list $direction $ports $count $logic $cells $deepest]
}
dict for {group row} $groups {
    lassign $row direction ports count logic cells deepest
    if {$count == 0} {
        # An output held by a tie cell has no path, any other port without one stops the report
        # Buffers between the tie cell and the port are followed back.
        set net [[$block findBTerm $group] getNet]
        set driver ""
        while {$net ne "NULL" && $driver eq ""} {
            set next "NULL"
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} {
                    continue
                }
                set master [[$term getInst] getMaster]
                if {[regexp {^BUF} [$master getName]]} {
                    set next [[[$term getInst] findITerm A] getNet]
                } else {
                    set driver [$master getName]
                }
            }
            set net $next
        }
        if {![string match TIE* $driver]} {
            error "port_depth: no timed path through $group"
        }
        set deepest "tied by $driver"
    }
    puts $file [format "%-16s %-4s %6d %6d %6d %8d  %s" $group [string range $direction 0 2] $ports $count \
                    $logic $cells $deepest]
}
close $file
