# Partition hot spots of the power-virus run (flow/lib/power_eco.tcl)

# Boxes in um, around the worst drops of the partition's virus run
# (finger_tb's workload) at 1.25 times its power on the closed database,
# with the drop of each rail at each spot to be reduced by at least the
# percentage given (scripts/ir/hot_spots.py judges them).
# band_n_centre, band_n_east and south_edge were drawn on run 116's map
# (make ir-rake_finger): VDD worst along band N's north rows from x = 400 um
# to the east edge (0.84 mV at x = 787 um), VSS along the south edge's rail
# from x = 150 to 650 um (1.63 mV at x = 349 um). Band S and the SRAM clock
# root, hot spots of run 61's map, stand at 0.50 and 0.53 mV there: their
# straps stay, and their targets go.
# band_m_beam, south_spine and band_m_east were drawn on run 143's map
# (0.72 mV VDD worst, 1.49 mV VSS worst). Its VDD worst stands outside every
# earlier box, each spot at strong clock buffers: 0.721 mV in band M at
# clkbuf_1_0_0_beam_clk_regs (459, 694), with two buf_8 balance buffers and
# spine 4's root buf_16 within 17 um on the same rails; 0.708 mV at
# clkbuf_3_7_0_clock_spine_1_S (523, 251) south of user_state's SRAM; and
# 0.673 mV east of walsh_b's SRAM, where spine 3's root, five buf_16s of
# its tree and its receiving gateway stand within 30 by 12 um (792 to 821,
# 780 to 792). The grid's own stacks stand on every rail at each strap,
# 45.6 um apart, and most of the drop is in the stack and the Metal1 rail
# between it and the buffers (0.06 mV at Metal5 and 0.42 mV at Metal2 on
# the stack at x = 471 um, 0.72 mV at the buffer). A half-pitch strap with
# stacks on the rails (as band N's) took band M's west spot 5.1% and the
# south spot 9.3% (run 144); band M's east spot has no SRAM strap east of
# x = 780 um to feed one, and its drop rose 1.6%. Spreading band M's clock
# buffers (run 145) found no free site within 30 um for the west spot's,
# and moved the east spot's by under 10 um, with its drop 1.6% up again.
# Band M's rails at both spots therefore get Metal5 bridges between the
# grid's straps, with stacks between (add_rail_bridges), and the west spot
# keeps its half-pitch strap.
set hot_spots {
  band_n_centre {420.00 1157.00 700.00 1200.00}
  band_n_east   {680.00 1138.00 900.00 1200.00}
  band_m_beam   {440.00 675.00 475.00 712.00}
  band_m_east   {785.00 775.00 825.00 796.00}
  south_spine   {490.00 240.00 545.00 262.00}
  band_s        {480.00 100.00 570.00 140.00}
  south_clock   {400.00 10.00 540.00 40.00}
  south_edge    {0.00 -1.00 650.00 2.00}
}
set hot_spot_targets {
  worst         {VDD 8 VSS 8}
  band_n_centre {VDD 8 VSS 8}
  band_n_east   {VDD 5 VSS 5}
  band_m_beam   {VDD 8}
  band_m_east   {VDD 5}
  south_spine   {VDD 8}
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
set reach {band_n_centre 150.0 band_n_east 150.0 band_s 260.0 south_clock 330.0
  band_m_beam 120.0 south_spine 100.0}
foreach spot {band_n_centre band_n_east band_s south_clock band_m_beam south_spine} {
  set box [dict get $hot_spots $spot]
  set stacks {0 0}
  foreach strap [add_half_pitch_straps TopMetal1 Metal5 $box [dict get $reach $spot]] {
    lassign $strap net shape
    set stacks [lmap total $stacks count [add_rail_stacks $net $shape $box $rip_limit] { expr {$total + $count} }]
  }
  utl::info FLW 110 "$spot: [lindex $stacks 0] stacks added, [lindex $stacks 1] rows without room"
}

# Band M's Metal5 bridges: the rails of each span, from the centre of one
# of the grid's straps to another's (x) and over the rails in y
set rail_bridges {
  band_m_beam {VDD {425.60 683.00 471.20 700.00}}
  band_m_east {VDD {744.80 774.00 836.00 799.00}}
}
set bridge_rip_limit 8
foreach {spot bridges} $rail_bridges {
  foreach {net span} $bridges {
    lassign [add_rail_bridges $net $span $bridge_rip_limit] bridged left stacks
    utl::info FLW 113 "$spot: $bridged $net rails bridged, $left left out, $stacks stacks added"
  }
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
set clock_spots {band_n_centre band_n_east band_s south_clock}
set clock_spacing {10.0 7.56}
set clock_move_limit 30.0

# Antenna rounds
# The route of the ripped and moved nets left net10261 at a Metal4 ratio of
# 203.2 against 200 on run 83's final database, and sign-off failed the
# power-virus configuration on it (run 89). Up to three rounds route only
# the nets that get a diode, as the ECO stage does.
set power_eco_incremental_antenna_rounds 3
