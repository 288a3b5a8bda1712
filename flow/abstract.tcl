# Timing model of one corner and mode, and with the slow functional one the LEF abstract

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set raw_dir $::env(HANDOFF_DIR)/raw
read_libraries [dict get {slow SS fast FF} $corner]
read_db $route_dir/final.odb
read_spef $route_dir/final.spef

# The hand-off constraints without their input drivers, which would count each port's own driver
# into every arc.
read_sdc $raw_dir/model_$mode.sdc

write_timing_model -library_name totana_psx_$corner $raw_dir/totana_psx_${corner}_$mode.lib

# Every layer that the block uses is blocked over the whole outline. flow/handoff.py opens the
# supply pins' layer again.
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $raw_dir/totana_psx.lef
}
