# Detailed route stage
source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage global_route {slow fast}
set block [ord::get_db_block]
set_routing_layers_for_level

if {![grt::have_routes]} { utl::error FLW 50 "no global route in $build/global_route.odb" }

detailed_route_with_antennas route

if {![design_is_routed]} { utl::error FLW 51 "unrouted nets remain" }
report_design_area
save_stage route
