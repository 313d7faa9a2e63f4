# Partition hot spots of the power-virus run (flow/lib/power_eco.tcl)

# Boxes in um, around the worst drops of the partition's virus run
# (finger_tb's workload) at 1.25 times its power on the closed database,
# with the drop of each rail at each spot to be reduced by at least the
# percentage given (scripts/ir/hot_spots.py judges them). They are drawn on
# run 165's map (make ir-rake_finger, 58.33 mW): VDD worst along band N's
# north rows, y = 1,160 to 1,168 um, from x = 168 to 768 um (0.809 mV at
# x = 679 um, beside clkbuf_1_1_1_clock_spine_3_N_regs; 0.774 mV at
# x = 168 um, 0.772 mV at x = 503 um), then band S at x = 457 to 498 um,
# y = 125 um (0.746 mV); VSS worst along the south edge's rail from x = 82
# to 578 um (1.384 mV at x = 262 um). The south spine and the SRAM clock
# root read 0.50 and 0.66 mV. Band M, 20 um lower since run 161, reads at
# most 0.42 mV at run 143's spots, where its half-pitch strap and Metal5
# bridges went, so neither is drawn again.
set hot_spots {
  band_n_west   {100.00 1140.00 420.00 1200.00}
  band_n_centre {420.00 1157.00 700.00 1200.00}
  band_n_east   {680.00 1138.00 900.00 1200.00}
  south_spine   {490.00 240.00 545.00 262.00}
  band_s        {420.00 100.00 570.00 140.00}
  south_clock   {400.00 10.00 540.00 40.00}
  south_edge    {0.00 -1.00 650.00 2.00}
}
set hot_spot_targets {
  worst         {VDD 8 VSS 8}
  band_n_west   {VDD 5}
  band_n_centre {VDD 8 VSS 8}
  band_n_east   {VDD 5 VSS 5}
  band_s        {VDD 5}
  south_edge    {VSS 20}
}

# Signal nets in the way of a stack, at most, that are given up and routed
# again. Without that the routed bands leave room for a stack on about one
# row in a hundred (4 of 588 in bands N and M of run 51's database).
set rip_limit 4

# Bands N, M and S
# Band N sits between SRAMs that are read every cycle, and its clock
# buffers, the SRAMs' clock buffers and delay chains draw most of the
# current. A TopMetal1 strap of each rail goes halfway between the grid's
# own, fed from the SRAMs' Metal5 straps on either side of the band, with a
# stack down to each of its rows in the box. Band S and the SRAM clock root
# at the south edge have SRAMs on one side only, further away.
set reach {band_n_west 150.0 band_n_centre 150.0 band_n_east 150.0 band_s 260.0 south_clock 330.0
  south_spine 100.0}
foreach spot {band_n_west band_n_centre band_n_east band_s south_clock south_spine} {
  set box [dict get $hot_spots $spot]
  set stacks {0 0}
  foreach strap [add_half_pitch_straps TopMetal1 Metal5 $box [dict get $reach $spot]] {
    lassign $strap net shape
    set stacks [lmap total $stacks count [add_rail_stacks $net $shape $box $rip_limit] { expr {$total + $count} }]
  }
  utl::info FLW 110 "$spot: [lindex $stacks 0] stacks added, [lindex $stacks 1] rows without room"
}

# South edge
# The grid left out the edge VSS rail's stacks where they would meet the
# pins, so the first row is fed along the rail from x = 6.4 and 462.4 um.
# Stacks between the pins with pads centred on the rail (run 64) stood
# 0.23 um from the top's wires that turn into the pins outside the
# abstract (M2.b and M4.b in the top's DRC, run 72), so these keep every
# pad inside the edge.
foreach strap [grid_straps TopMetal1] {
  lassign $strap net x1 y1 x2 y2
  if {$net ne "VSS"} continue
  lassign [add_edge_stacks VSS [list $x1 $y1 $x2 $y2] [dict get $hot_spots south_edge] $rip_limit] placed blocked
  if {$placed || $blocked} { utl::info FLW 111 "south edge at x = [microns $x1] um: $placed stacks, $blocked without room" }
}

# Clock buffers within 10 um of a stronger one, in the same or the next
# row (which shares a rail), move to a free site up to 30 um away.
set clock_spots {band_n_west band_n_centre band_n_east band_s south_clock}
set clock_spacing {10.0 7.56}
set clock_move_limit 30.0

# Antenna rounds
# The route of the ripped and moved nets left net10261 at a Metal4 ratio of
# 203.2 against 200 on run 83's final database, and sign-off failed the
# power-virus configuration on it (run 89). Up to three rounds route only
# the nets that get a diode, as the ECO stage does.
set power_eco_incremental_antenna_rounds 3
