# Final database: DEF, netlist, parasitics, and timing at both corners

source [file join [file dirname [info script]] settings.tcl]
read_corner_libraries
read_db $route_dir/$final_source.odb
read_mode_constraints

# Outputs
# Extraction drops the router's patches from the database, so the DEF and the database are
# written before it.
write_db $route_dir/final.odb
write_def $route_dir/final.def
write_verilog $route_dir/final.v
write_sdc $route_dir/final.sdc

extract_parasitics -ext_model_file $extraction_rules
write_spef $route_dir/final.spef
read_spef $route_dir/final.spef

# Timing by mode, corner and clock
set reports $route_dir/reports
file mkdir $reports
set summary [open $reports/final_timing.txt w]
proc say {text} {
    global summary
    puts $text
    puts $summary $text
}

say "Timing on extracted parasitics with propagated clocks (ps)"
say [format "%-6s %-6s %-14s %10s %12s %8s %10s %12s %8s" mode corner group "setup WNS" "setup TNS" failing \
    "hold WNS" "hold TNS" failing]
foreach {mode corner scene} {func slow slow func fast fast shift slow shift_slow shift fast shift_fast} {
    set groups {}
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                         -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set group [$end path_group_name]
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $groups $group $side]} {
                dict set groups $group $side [list $slack 0.0 0]
            }
            lassign [dict get $groups $group $side] worst total failing
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
            dict set groups $group $side [list [expr {min($worst, $slack)}] $total $failing]
        }
    }
    foreach group [lsort [dict keys $groups]] {
        set row [list $mode $corner $group]
        foreach side {max min} {
            if {[dict exists $groups $group $side]} {
                lappend row {*}[dict get $groups $group $side]
            } else {
                lappend row - - -
            }
        }
        say [format "%-6s %-6s %-14s %10s %12s %8s %10s %12s %8s" {*}[lmap value $row {
            expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}
        }]]
    }
}
close $summary

# Port budgets by group of ports
# The scan ports are timed in shift mode, where the layout's hold repair also covers them.
set budgets [open $reports/port_budgets.txt w]
puts $budgets "Worst slack of the paths through each group of ports, functional mode, scan ports in shift mode (ps)"
puts $budgets [format "%-22s %-6s %10s %10s" group corner setup hold]
proc budget_rows {budgets group direction patterns scenes} {
    foreach {corner scene} $scenes {
        set row [list $group $corner]
        foreach side {max min} {
            set paths [find_timing_paths -$direction [get_ports $patterns] -path_delay $side -scenes $scene \
                           -group_path_count 1]
            lappend row [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "-"}]
        }
        puts $budgets [format "%-22s %-6s %10s %10s" {*}$row]
    }
}

set port_groups [list \
    "host inputs" from {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast m_axis_tready} \
    "host outputs" to {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast} \
    "transmit lanes" to {tx_lane*_data*}]
foreach lane {0 1 2 3} {
    lappend port_groups "return lane $lane" from [list rx_lane${lane}_data*]
}
foreach {group direction patterns} $port_groups {
    budget_rows $budgets $group $direction $patterns {slow slow fast fast}
}
budget_rows $budgets "scan inputs" from {scan_in*} {slow shift_slow fast shift_fast}
budget_rows $budgets "scan outputs" to {scan_out*} {slow shift_slow fast shift_fast}
close $budgets

with_output_to_variable paths {
    foreach scene {slow fast shift_slow shift_fast} {
        report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 1
        report_checks -path_delay min -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 1
    }
}
set file [open $reports/final_paths.txt w]
puts $file $paths
close $file
