# Hand-off views of one corner: its Liberty timing model, and at the slow corner the LEF abstract

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
read_libraries [dict get {slow SS fast FF} $corner]
read_db $route_dir/final.odb
set ::clock_tree_built 1
read_sdc $handoff_dir/model_constraints/func.sdc
read_spef $route_dir/final.spef

write_timing_model -library_name totana_psx_$corner $handoff_dir/totana_psx_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $handoff_dir/totana_psx.lef
}
