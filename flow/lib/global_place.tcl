# Global placement stage, with the scan chains stitched by location
source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage pdn
set block [ord::get_db_block]
set_routing_layers_for_level
set_dont_use $dont_use_cells

with_test_inputs_free { buffer_ports }

set read_registers {}
if {[info exists read_register_srams]} {
  source flow/lib/read_registers.tcl
  set read_registers [place_read_buffers]
}

# Diodes beside the hardened blocks' input pins, where the level asks for
# them, held there before the placer runs and clear of the read buffers
# (flow/lib/pin_diodes.tcl)
source flow/lib/pin_diodes.tcl
place_pin_diodes

# The timing-driven placer sees the boundary as release 1.1's first run
# had it: outputs at 10 fF and scan_in at 60% of the period. Its net
# weights follow every port's slack, and with the top's loads (up to 150 fF)
# the partition's placement split the pool's multipliers between two spots
# 300 um apart (-10.7 ns here against -2.8, run 110); with scan_in at 70% it
# spread the despreader's sums across the spine (-1.29 ns at global route
# against -0.55, run 121). Repair from the next stage on works to the
# constraints as they are.
set_load 0.010 [all_outputs]
if {$level eq "rake_finger" && $::env(MODE) eq "func"} {
  set_input_delay {*}[at_mean_arrival clk] -max [expr {0.60 * [get_property [get_clocks clk] period]}] [get_ports scan_in*]
}
global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

if {[info exists band_boxes]} {
  source flow/lib/bands.tcl
  detailed_placement
}

# The level's own edits of the first placement, ahead of the chains
if {[file exists flow/$level/global_place.tcl]} { source flow/$level/global_place.tcl }

foreach inst $read_registers { $inst setPlacementStatus PLACED }

if {[llength $block_views]} {
  stitch_top_chains
} else {
  stitch_partition_chains
}
utl::info FLW 30 "$scan_cell_count cells added for scan"

# Chains that the stitching took from band to band go through the spine too.
if {[info exists band_boxes]} {
  cut_band_crossings [signal_nets] spine
  release_gateways
  detailed_placement
}

# Ties are shared once the chains, which take some constant pins, are stitched.
source flow/lib/ties.tcl
share_ties sg13g2_tiehi L_HI $tie_bin
share_ties sg13g2_tielo L_LO $tie_bin

source flow/lib/spares.tcl
add_spare_cells

estimate_parasitics -placement
require_clean_setup
report_stage_timing global_place
save_stage global_place
