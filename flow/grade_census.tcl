# Routed database timed at another speed grade's clocks: every failing and nearly failing path as JSON

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(CENSUS_DIR)
file mkdir $out_dir

set grade $::env(GRADE)

read_libraries [dict get {slow SS fast FF} $corner]
# CENSUS_STAGE names an earlier database of the route folder (1_cts, 2_global_route), which is
# timed on estimated wires instead of the router's extraction.
set stage [expr {[info exists ::env(CENSUS_STAGE)] ? $::env(CENSUS_STAGE) : "final"}]
read_db $route_dir/$stage.odb
if {$stage eq "final"} {
    read_spef $route_dir/final.spef
}

# Grade constraints
# The mode's constraints with the grade named ahead of them (constraints/grades.sdc).
set source_sdc [file normalize [dict get [list func $func_sdc shift $shift_sdc] $mode]]
set grade_sdc $out_dir/${grade}_${mode}.sdc
set file [open $grade_sdc w]
puts $file "set speed_grade $grade"
puts $file "source {$source_sdc}"
close $file

set ::clock_tree_built 1
read_sdc $grade_sdc
if {$stage ne "final"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics [expr {$stage eq "1_cts" ? "-placement" : "-global_routing"}]
}
report_clock_properties

# Paths
# One path to each endpoint under the margin, setup and hold, in the timer's JSON form.
set margins {max 25.0 min 10.0}
foreach side {max min} {
    set count [llength [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                            -unique_paths_to_endpoint -slack_max [dict get $margins $side]]]
    puts "census: $grade $mode $corner $side, $count endpoints under +[dict get $margins $side] ps"
    with_output_to_variable json {
        report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max [dict get $margins $side] -format json
    }
    set file [open $out_dir/${grade}_${mode}_${corner}_$side.json w]
    puts $file $json
    close $file
}

# Worst slack by group, every endpoint
set file [open $out_dir/${grade}_${mode}_${corner}_groups.txt w]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        puts $file [format "%s %s %.1f" $side [$end path_group_name] [sta::time_sta_ui [$end slack]]]
    }
}
close $file
