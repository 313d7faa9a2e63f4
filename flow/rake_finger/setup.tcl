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
set band_heights {S 325.00 M 215.00 N 90.00}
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

# Wire values, resistance and capacitance a um (kOhm, pF)
# Capacitance fitted to the extraction of run 29's routed partition (11,915
# nets of 20 um and more); the single value of placement estimates is the
# extraction's median. Resistance is the platform's.
set fitted_layer_rc {
  Metal2 {2.53519E-03 1.75E-04}
  Metal3 {1.54329E-03 1.97E-04}
  Metal4 {6.31424E-04 1.83E-04}
  Metal5 {6.84051E-04 1.96E-04}
}
set fitted_wire_rc {2.07259E-03 1.92E-04}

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

# Placement
set place_density 0.60
set place_padding 0
