# Hand-off constraints of one mode, with the port budgets resolved on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)

# Both corners are loaded, so that each reference pin is the register nearest the mean clock
# arrival at both of them, as the helper picks it where several corners are timed.
read_corner_libraries
read_db $route_dir/final.odb
read_spef $route_dir/final.spef
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]

file mkdir $handoff_dir/raw
write_sdc -no_timestamp $handoff_dir/raw/resolved_$mode.sdc
