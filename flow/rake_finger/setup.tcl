# Partition settings

set design rake_finger
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set block_views {}

# Outline
# The SRAMs (784.48 um wide) stand flush with the west edge and leave a
# 115.52 um spine in the east. The height is the stack of the five SRAMs and
# three logic bands, and will follow from 53% utilization at RTL freeze.
set die_width 900.00
set die_height 1450.00

# SRAM stack, south to north: instance, master, y, orientation.
# Every SRAM has its pins on its south edge, so MX faces them north.
set sram_stack {
  user_state RM_IHPSG13_1P_256x64_c2_bm_bist  140.00 R0
  walsh_a    RM_IHPSG13_2P_256x32_c2_bm_bist  263.78 MX
  walsh_b    RM_IHPSG13_2P_256x32_c2_bm_bist  660.00 R0
  bank_even  RM_IHPSG13_1P_512x64_c2_bm_bist  801.97 MX
  bank_odd   RM_IHPSG13_1P_512x64_c2_bm_bist 1258.66 R0
}
set sram_halo 5.0

# Pins, all on the south edge
set pin_layers {Metal2 Metal4}
set pin_pitch 1.92
set pin_group_gap 12.0
set clock_pins {clk rst_n}
set pins_west {smp_* seq_* cfg_*}
set pins_east {bf_* dec_* sts_* {test_mode scan_en scan_in* scan_out*}}

# Routing
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Scan
set scan_chains 4
set scan_clocks {clk}

# Placement
set place_density 0.60
