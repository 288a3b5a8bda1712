# Placed timing at SS with the functional constraints, area and cell counts

source [file join [file dirname [info script]] settings.tcl]
read_libraries
read_db $build_dir/6_place_detail.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
set summary [open $reports/summary.txt w]
proc say {text} {
    global summary
    puts $text
    puts $summary $text
}

# Slack by clock
# Each clock is its own path group. The crossings' set_max_delay bounds form "path delay", and
# the reset pins' recovery checks "asynchronous".
say "Setup at SS, placement parasitics, ideal clocks (ps)"
say [format "%-14s %10s %12s %10s" group WNS TNS failing]
set groups {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set group [$end path_group_name]
    set slack [$end slack]
    if {![dict exists $groups $group]} {
        dict set groups $group [list $slack 0.0 0]
    }
    lassign [dict get $groups $group] worst total failing
    if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
    }
    dict set groups $group [list [expr {min($worst, $slack)}] $total $failing]
}
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] worst total failing
    say [format "%-14s %10.1f %12.1f %10d" $group [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
}
say "hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] (before the clock tree)"

# Worst paths
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 20 -format end
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
}
set file [open $reports/paths.txt w]
puts $file $paths
close $file
say "\nWorst endpoints by group"
foreach end [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1] {
    say [format "%-14s %8.1f  %s -> %s" [$end path_group_name] [sta::time_sta_ui [$end slack]] \
        [get_full_name [$end startpoint]] [get_full_name [[$end path] pin]]]
}

# Area and cells
# Flavours are counted over logic cells, without taps and end caps. SLVT may be 35% at most.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set flavours {R 0 L 0 SL 0}
set cell_area 0.0
set macro_area 0.0
set physical 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
        incr physical
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
say [format "\ncore %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
say "instances $cells logic cells, [llength [$block getInsts]] with macros, taps and end caps"
dict for {flavour count} $flavours {
    say [format "  %-3s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $summary
