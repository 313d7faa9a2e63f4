# Detailed route stage
source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage global_route {slow fast}
set block [ord::get_db_block]
set_routing_layers_for_level

if {![grt::have_routes]} { utl::error FLW 50 "no global route in $build/global_route.odb" }

# The clock tree's non-default rules double the spacing on every layer. On
# Metal1 and Metal2, among the cells' pins, clock wires take the layer's own
# spacing, so that the router can reach the pins of buffers that stand
# together, as at the clock spine's gateways. Metal3 and above keep the
# double spacing, where the clock's long wires run.
set tech [ord::get_db_tech]
foreach rule [$block getNonDefaultRules] {
  foreach name {Metal1 Metal2} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
  }
}

detailed_route_with_antennas route

if {![design_is_routed]} { utl::error FLW 51 "unrouted nets remain" }
report_design_area
save_stage route
