# Global placement, timing-driven, before the scan chains are stitched

source [file join [file dirname [info script]] settings.tcl]
read_libraries
read_db $build_dir/3_scan_swap.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

global_placement -timing_driven -routability_driven -density $place_density

write_db $build_dir/4_place_global.odb
