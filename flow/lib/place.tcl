# Placement stage: electrical repair and legal placement
source flow/lib/common.tcl

load_stage global_place
set block [ord::get_db_block]
set_routing_layers_for_level
set_dont_use $dont_use_cells

source flow/lib/scan.tcl
source flow/lib/fanout.tcl
rebuild_fanout_chains place

estimate_parasitics -placement
repair_design_bounded

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/place.$net.rpt
}

estimate_parasitics -placement
require_clean_setup
report_stage_timing place
report_design_area
save_stage place
