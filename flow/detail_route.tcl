# Detailed routing, antenna check and fill

source [file join [file dirname [info script]] settings.tcl]
read_corner_libraries
read_db $route_dir/2_global_route.odb
read_mode_constraints
source $platform_dir/setRC.tcl

set reports $route_dir/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Antennas
# The technology LEF has no antenna rules, so the check is expected to find nothing.
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas} {
    error "detail_route: $antennas antenna violations, see $reports/antenna.rpt"
}

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $route_dir/3_detail_route.odb
