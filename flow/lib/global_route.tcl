# Global route stage: routing, repair on routed parasitics, antennas
source flow/lib/common.tcl
source flow/lib/congestion_report.tcl
source flow/lib/pin_diodes.tcl

set ::clock_tree_built 1
load_stage cts {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers_for_level
set_dont_use $dont_use_cells
set_placement_padding -global -left $place_padding -right $place_padding

if {[file exists flow/$level/route.tcl]} { source flow/$level/route.tcl }

remove_rebuffer_chains
detailed_placement
connect_pin_diodes global_route

pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file [congestion_report $build/global_route.congestion.rpt]

estimate_parasitics -global_routing
report_stage_timing global_route_unrepaired

# Repair on global-route parasitics. Each round moves cells, so the nets
# they touch are routed again.
repair_design_bounded 0
global_route -start_incremental
detailed_placement
connect_pin_diodes global_route_repair_design
global_route -end_incremental -congestion_report_file [congestion_report $build/global_route.repair_design.congestion.rpt]

# The legaliser and the new routes take back part of what a repair gains
# (run 44: +0.028 ns at repair, -0.309 ns on the new routes), so a second
# round repairs on the routes of the first. The diodes below load the long
# nets (run 45: +0.003 ns after the second round, -0.139 ns with the
# diodes), so that round keeps a wider margin. Repair after the diodes
# stopped with EST-0104 (inconsistent parasitics state).
foreach {round margin} {1 0.05 2 0.20} {
  estimate_parasitics -global_routing
  repair_timing -setup -hold -setup_margin $margin -hold_margin $hold_margin \
    -repair_tns 100 -max_buffer_percent 5 -skip_buffer_removal -verbose
  global_route -start_incremental
  detailed_placement
  connect_pin_diodes global_route_repair_timing_$round
  global_route -end_incremental -congestion_report_file [congestion_report $build/global_route.repair_timing_$round.congestion.rpt]
  estimate_parasitics -global_routing
  report_stage_timing global_route_repair_$round
}

# Diodes where a long net would otherwise break the ratio, with a margin,
# since the router's later detours lengthen some nets. One round of diodes
# only: at the top, jumpers and further rounds each rerouted for many minutes
# (over 10 in the third round), and the detailed-route stage repairs what
# is left.
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -diode_only
check_placement -verbose
check_antennas -report_file $build/global_route.antenna.rpt

estimate_parasitics -global_routing
require_clean_setup
report_clock_arrivals global_route
report_path_skew global_route
report_hold_buffers global_route
report_stage_timing global_route
report_design_area
report_pin_diodes $build/global_route.pin_diodes.txt
write_guides $build/route.guide
save_stage global_route
