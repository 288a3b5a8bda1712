# Global routing, and timing repair on the global routes

source [file join [file dirname [info script]] settings.tcl]
read_corner_libraries
read_db $route_dir/1_cts.odb
read_mode_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Layers
# Clock nets above the leaves keep to the top two signal layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $route_dir/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair
# Hold is repaired at both corners. The whole design is then routed again, which takes seconds,
# so that the congestion report judges the routes that detailed routing starts from.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design_all_nets
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
buffer_ports -inputs
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/congestion_repaired.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $route_dir/2_global_route.odb
