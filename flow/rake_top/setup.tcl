# Top settings

set design rake_top
set sram_masters {}
set partition_master rake_finger
set block_views [list $partition_master [file dirname $build]/$partition_master/views]
# The flow's repairs time the partitions' pins against their port budgets
# (constraints, partition budgets).
set ::env(PARTITION_BUDGETS) 1

# Outline
# Four partitions (900 x 1415.40 um) stand in a row along the north with three
# channels of 39.84 um and margins of 20.16 um at the west and east ends,
# which keeps every partition on the 0.48 um track grid. The band below them
# is 64 rows (241.92 um) and the north margin 20.42 um, which makes the die
# 3759.84 x 1677.74 um, 2.24 to 1.
set partition_width 900.00
set partition_height 1415.40
set channel 39.84
set edge_margin 20.16
set band_height 241.92
set die_width [expr {2 * $edge_margin + 4 * $partition_width + 3 * $channel}]
set die_height 1677.74
set partition_halo 2.0
# A diode beside each partition input pin, in the row under it
# (flow/lib/pin_diodes.tcl)
set pin_diode_blocks [list $partition_master]
# The partitions' scan inputs are tied until the chains are stitched at
# global placement, so tied pins get diodes too.
set pin_diode_tied 1

# Pins
set pin_pitch 1.92
set west_pins {fe_valid fe_phase fe_data* fe_ovf*}
set east_pins {sb_valid sb_ready sb_data*}
set apb_pins {pclk presetn apb_sel apb_enable apb_write apb_prot* apb_strb* apb_addr* apb_wdata* apb_ready apb_slverr apb_rdata*}
set control_pins {rst_n test_mode scan_en}
set side_layers {Metal3 Metal5}
set south_layers {Metal2 Metal4}

# Routing
set signal_layers Metal2-TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Wire values, resistance and capacitance a um (kOhm, pF), and resistance
# a via (kOhm)
# Capacitance fitted to the extraction of run 33's routed top (5,983 nets).
# Resistance is the partition's fit to run 51 (flow/rake_finger/setup.tcl):
# the same layers of the same width, which the extraction gives 0.44 ohm a
# um and 20 ohm a via (the platform's values are 1.4 to 5.7 times the first
# and a tenth of the second). The single value of placement estimates is
# that resistance and the top's median capacitance.
set fitted_layer_rc {
  Metal2 {4.407E-04 1.30E-04}
  Metal3 {4.408E-04 1.64E-04}
  Metal4 {4.388E-04 1.51E-04}
  Metal5 {4.388E-04 1.98E-04}
}
set fitted_via_rc {Via1 2.008E-02 Via2 2.009E-02 Via3 2.006E-02 Via4 2.013E-02}
set fitted_wire_rc {4.40E-04 1.73072E-04}

# Repair ahead of route
set repair_max_slew 0.75
set repair_max_wire_length 600
set hold_margin 0.05

# Scan
# Sixteen chains through the partitions on clk, and one of the pclk flops
set scan_chains 17
set partition_chains 4
set scan_clocks {clk pclk}
set own_chain_clocks {pclk}

# Spare cells, rows of clusters (name, x from, x to, y, count): two rows
# along the band, 171 um apart in each
set spare_rows {
  t0 0 3759.84 58 22
  t1 0 3759.84 176 22
}

# Placement
# Tie cells are shared by the constant pins inside each 30 um square.
set tie_bin 30
set place_density 0.55
set place_padding 1

# Detailed route
# The top's route closed in 37 iterations.
set route_iterations 64
