# Clock tree stage: tree, port budgets at the mean arrival, repair at both corners
source flow/lib/common.tcl

load_stage place {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers_for_level
set_dont_use $dont_use_cells
estimate_parasitics -placement

source flow/$level/clock.tcl

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement

# Port budgets count from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_arrivals cts_tree

# Hold is repaired with a margin, since the flow's estimate and sign-off's
# extraction differ by a few tens of ps. Buffers stay, so the partition's
# spine gateways keep the nets between bands in the spine.
repair_timing -setup -hold -setup_margin 0.05 -hold_margin $hold_margin \
  -repair_tns 100 -max_buffer_percent 10 -skip_buffer_removal -verbose

detailed_placement
check_placement -verbose

estimate_parasitics -placement
require_clean_setup
report_clock_arrivals cts
report_path_skew cts
report_hold_buffers cts
report_stage_timing cts
report_design_area
save_stage cts
