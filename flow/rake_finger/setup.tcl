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
# three logic bands. Each band is sized by the placed area of the logic that
# it holds (band S holds over half of it), and the sum by 53% utilization.
set die_width 900.00
set band_heights {S 325.00 M 195.00 N 110.00}
set sram_gap 5.00

# SRAM stack, south to north: instance, master, height, orientation, and the
# band that follows it. Every SRAM has its pins on its south edge, so MX
# faces them north.
set sram_column {
  user_state RM_IHPSG13_1P_256x64_c2_bm_bist 118.78 R0 {}
  walsh_a    RM_IHPSG13_2P_256x32_c2_bm_bist 136.97 MX M
  walsh_b    RM_IHPSG13_2P_256x32_c2_bm_bist 136.97 R0 {}
  bank_even  RM_IHPSG13_1P_512x64_c2_bm_bist 191.34 MX N
  bank_odd   RM_IHPSG13_1P_512x64_c2_bm_bist 191.34 R0 {}
}
set y [dict get $band_heights S]
set sram_stack {}
set band_boxes [list S 0 0 $die_width $y]
foreach {name master height orientation band} $sram_column {
  lappend sram_stack $name $master $y $orientation
  set y [expr {$y + $height}]
  if {$band ne ""} {
    set top [expr {$y + [dict get $band_heights $band]}]
    lappend band_boxes $band 0 $y $die_width $top
    set y $top
  } elseif {$name ne "bank_odd"} {
    set y [expr {$y + $sram_gap}]
  }
}
set die_height [format %.2f $y]
set sram_halo 5.0

# SRAMs whose read registers are held beside their read-data pins
set read_register_srams {walsh_a walsh_b}

# The band that each SRAM's pins face
set sram_pin_band {user_state S walsh_a M walsh_b M bank_even N bank_odd N}

# Pins, all on the south edge
set pin_layers {Metal2 Metal4}
set pin_pitch 1.92
set pin_group_gap 12.0
set clock_pins {clk rst_n}
set pins_west {smp_* seq_* cfg_*}
set pins_east {bf_* dec_* sts_* {test_mode scan_en scan_in* scan_out*}}

# Routing
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.3 Metal3 0.25 Metal4 0.1 Metal5 0.1}

# Wire values, resistance and capacitance a um (kOhm, pF), and resistance
# a via (kOhm)
# Fitted (scripts/fit_layer_rc.py) to the extraction of run 51's routed
# partition at nominal capacitance (14,645 nets of 20 um and more;
# correlation 0.985 for capacitance, 1.000 for resistance). The platform's
# values put 1.4 to 5.7 times the extracted resistance on the wires and a
# tenth of it on the vias, so the tree's wide spine nets were estimated up
# to four times too slow (run 49). The single value of placement estimates
# is the wires' resistance and the extraction's median capacitance.
set fitted_layer_rc {
  Metal2 {4.407E-04 1.81E-04}
  Metal3 {4.408E-04 1.97E-04}
  Metal4 {4.388E-04 1.90E-04}
  Metal5 {4.388E-04 1.99E-04}
}
set fitted_via_rc {Via1 2.008E-02 Via2 2.009E-02 Via3 2.006E-02 Via4 2.013E-02}
set fitted_wire_rc {4.40E-04 1.94E-04}

# Repair ahead of route
set repair_max_slew 0.75
set repair_max_wire_length 600
# Hold inside the partition reads a few ps worse in the top's flat timing
# than here, and run 39 lost 0.06 ns of hold margin between repair and
# sign-off, so the margin is 0.08 ns.
set hold_margin 0.08

# Scan
set scan_chains 4
set scan_clocks {clk}

# Spare cells, rows of clusters (name, x from, x to, y, count), which
# keep every register within about 100 um of a cluster: three rows in
# band S, two in band M and one in band N. The east column of each row
# serves the spine, whose rows between the SRAMs hold no register.
set spare_rows {
  s0 0 900 50 6
  s1 0 900 160 6
  s2 0 900 275 5
  m0 0 900 640 5
  m1 0 900 745 5
  n0 0 900 1179 5
}

# Placement
# Tie cells are shared by the constant pins inside each 30 um square.
set tie_bin 30
set place_density 0.60
set place_padding 0

# Clock groups brought later than the registers' target (flow/lib/clock_balance.tcl)
set clock_group_delay {despreader.sum_re* 1.20}
