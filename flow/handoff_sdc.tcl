# Hand-off constraints of one mode, with the port budgets resolved on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set handoff_dir $::env(HANDOFF_DIR)

# MODE is func or shift at the fast grade, and standard_func or standard_shift at the standard one.
if {![regexp {^(?:(standard)_)?(func|shift)$} $::env(MODE) -> grade mode]} {
    error "handoff_sdc: no mode $::env(MODE)"
}
if {$grade eq ""} {
    set grade fast
}

# Both corners are loaded, so that each reference pin is the register nearest the mean clock
# arrival at both of them, as the helper picks it where several corners are timed.
read_corner_libraries
read_db $route_dir/final.odb
read_spef $route_dir/final.spef
set ::clock_tree_built 1
file mkdir $handoff_dir/raw
set grade_sdc $handoff_dir/raw/grade_$::env(MODE).sdc
set file [open $grade_sdc w]
puts $file "set speed_grade $grade"
puts $file "source {[file normalize [dict get [list func $func_sdc shift $shift_sdc] $mode]]}"
close $file
read_sdc $grade_sdc

write_sdc -no_timestamp $handoff_dir/raw/resolved_$::env(MODE).sdc
