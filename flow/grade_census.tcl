# Routed database timed at another speed grade's clocks: every failing and nearly failing path as JSON

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(CENSUS_DIR)
file mkdir $out_dir

# Clock periods of each grade (ps)
# The recovered clocks run 300 ppm fast at most, so their period is the transmit period / 1.0003.
set grades {
    standard {core_clk 888.89 tx_clk 1600.0 rx_clk 1599.52}
    fast     {core_clk 800.0  tx_clk 1440.0 rx_clk 1439.57}
}
set grade $::env(GRADE)
set periods [dict get $grades $grade]

read_libraries [dict get {slow SS fast FF} $corner]
read_db $route_dir/final.odb
read_spef $route_dir/final.spef

# Grade constraints
# The mode's constraints with the grade's periods put into its create_clock lines. Each of the
# six lines must be found exactly once, or the census stops.
set source_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set file [open $source_sdc]
set text [read $file]
close $file
foreach clock {core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    set period [dict get $periods [expr {[string match rx_clk* $clock] ? "rx_clk" : $clock}]]
    set pattern "create_clock -name $clock -period \[0-9.\]+ "
    if {$mode eq "shift"} {
        set period 5000.0
    }
    if {[regsub -all -- $pattern $text "create_clock -name $clock -period $period " text] != 1} {
        error "grade_census: $source_sdc has no single create_clock for $clock"
    }
}
set constraints_dir [file normalize [file dirname $source_sdc]]
if {[regsub -all -- {\[file dirname \[info script\]\]} $text "{$constraints_dir}" text] != 1} {
    error "grade_census: $source_sdc does not source its common constraints as expected"
}
set grade_sdc $out_dir/${grade}_${mode}.sdc
set file [open $grade_sdc w]
puts -nonewline $file $text
close $file

set ::clock_tree_built 1
read_sdc $grade_sdc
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
