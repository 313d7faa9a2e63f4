# Top hot spots of the power-virus run (flow/lib/power_eco.tcl)

# Boxes in um. The worst drops lie at the two ends, in the partitions below
# mid height and along the band's top row up to the sample capture,
# furthest from the taps at the channels (runs/power_virus_eco.rst).
# TopMetal2 straps over the ends alone took the worst drop from 9.91 to
# 9.38 mV in a trial, and left the middle partitions within 0.15 mV of
# that, so they cover the whole die (9.06 mV in the trial).
set hot_spots {
  west_end      {0.00 241.92 932.08 1677.74}
  east_end      {2827.76 241.92 3759.84 1677.74}
  band_top_rail {0.00 225.00 3759.84 240.00}
  mesh          {0.00 0.00 3759.84 1677.74}
}

set rip_limit 2

# TopMetal2
# East-west current runs on TopMetal2 from the channel trunks. A strap of
# each rail goes halfway between the grid's own, which fills each 30 um gap
# with a pair at the grid's 6 um spacing, joined to every TopMetal1 strap,
# trunk and partition pin of its net below. The layer carries no signal.
set straps [add_half_pitch_straps TopMetal2 TopMetal1 [dict get $hot_spots mesh] 0.0]
set vias [tcl::mathop::+ 0 {*}[lmap strap $straps { lindex $strap 2 }]]
utl::info FLW 120 "mesh: [llength $straps] TopMetal2 straps, $vias vias to TopMetal1"

# Band's top rail
# The band's VDD straps stop 10.7 um short of the partitions, so the VDD
# rail of its last full row (y = 238.14 um) has no stack outside the
# channels. Each strap is lengthened to that rail with a stack, keeping the
# TopMetal1 spacing to the partitions' obstruction above.
set stacks {0 0}
foreach strap [grid_straps TopMetal1] {
  lassign $strap net x1 y1 x2 y2
  if {$net ne "VDD"} continue
  set count [add_rail_stacks VDD [list $x1 $y1 $x2 $y2] [dict get $hot_spots band_top_rail] $rip_limit 8.0]
  set stacks [lmap total $stacks value $count { expr {$total + $value} }]
}
utl::info FLW 121 "band_top_rail: [lindex $stacks 0] stacks added, [lindex $stacks 1] without room"
