# Port buffers, electrical and timing repair, and legal placement

source [file join [file dirname [info script]] settings.tcl]
read_libraries
read_db $build_dir/5_scan_stitch.odb

# Spare cells for later metal-only changes, placed before repair and legal placement
source [file join [file dirname [info script]] spares.tcl]
insert_spares
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

estimate_parasitics -placement

# Repair
# Every switching port gets a buffer of its own, as sign-off asks. scan_en is held by case
# analysis here and already ends in the one buffer at the root of its tree.
buffer_ports -inputs -outputs
repair_design_all_nets
repair_timing -setup -skip_pin_swap

# Repair can fold an input's buffer into its loads (rx_rst_n0 lost its buffer so), so the inputs
# are buffered again where one is missing.
buffer_ports -inputs

# Legal placement
# The density caps on the pin channels are meant for global placement. The legalizer reads
# them as hard and would push the wrapper registers out of the channels, so they become soft
# blockages first (DEF allows no blockage that is both soft and partial).
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setMaxDensity 0
        $blockage setSoft
    }
}
detailed_placement

# Clock gates on legal places
# Legalizing moved some registers out from over the macros into another pin channel, up to
# 40 um from the gate that global placement had given them, so the gates are split and centred
# again and placed legally.
source [file join [file dirname [info script]] gate_clones.tcl]
split_gates place_detail
detailed_placement
optimize_mirroring
check_placement -verbose
check_spares

write_db $build_dir/6_place_detail.odb
write_def $build_dir/6_place_detail.def
