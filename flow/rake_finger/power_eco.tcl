# Partition hot spots of the power-virus run (flow/lib/power_eco.tcl)

# Boxes in um, around the worst drops of the run at 1.25 times the virus
# power on run 51's database (runs/power_virus_eco.rst)
set hot_spots {
  band_m        {460.00 668.00 612.00 722.00}
  band_n_centre {420.00 1157.00 532.00 1196.00}
  band_n_west   {186.00 1164.00 254.00 1196.00}
  band_n_east   {680.00 1138.00 790.00 1166.00}
  south_edge    {0.00 -1.00 470.00 2.00}
}

# Signal nets in the way of a stack, at most, that are given up and routed
# again. Without that the routed bands leave room for a stack on about one
# row in a hundred (4 of 588 in bands N and M of run 51's database).
set rip_limit 4

# Bands N and M
# Both sit between SRAMs that are read every cycle, and their clock
# buffers, the SRAMs' clock buffers and delay chains draw most of the
# current. A TopMetal1 strap of each rail goes halfway between the grid's
# own, fed from the SRAMs' Metal5 straps on either side of the band, with a
# stack down to each of its rows in the box.
foreach spot {band_m band_n_centre band_n_west band_n_east} {
  set box [dict get $hot_spots $spot]
  set stacks {0 0}
  foreach strap [add_half_pitch_straps TopMetal1 Metal5 $box 150.0] {
    lassign $strap net shape
    set stacks [lmap total $stacks count [add_rail_stacks $net $shape $box $rip_limit] { expr {$total + $count} }]
  }
  utl::info FLW 110 "$spot: [lindex $stacks 0] stacks added, [lindex $stacks 1] rows without room"
}

# South edge
# The grid left out the stacks of the edge's VSS rail where they would
# meet the pins, so the port registers on the first row are fed along the
# rail from x = 6.4 and 462.4 um. Narrower stacks may fit between the pins.
foreach strap [grid_straps TopMetal1] {
  lassign $strap net x1 y1 x2 y2
  if {$net ne "VSS"} continue
  lassign [add_rail_stacks VSS [list $x1 $y1 $x2 $y2] [dict get $hot_spots south_edge] $rip_limit] placed blocked
  if {$placed || $blocked} { utl::info FLW 111 "south edge at x = [microns $x1] um: $placed stacks, $blocked without room" }
}

# Clock buffers within 10 um of a stronger one, in the same or the next
# row (which shares a rail), move to a free site up to 30 um away.
set clock_spots {band_m band_n_centre band_n_west band_n_east}
set clock_spacing {10.0 7.56}
set clock_move_limit 30.0
