# Top hot spots of the power-virus run (flow/lib/power_eco.tcl)

# Boxes in um. The worst drops of the virus run at 1.25 times its power on
# the closed database (run 63) lie at the two ends, in the end partitions
# below mid height, furthest from the taps at the channels: 11.43 mV on VDD
# at partition 3's feeds and 10.10 mV on VSS at partition 0's. TopMetal2
# straps over the ends alone took a stand-in's worst drop from 9.91 to
# 9.38 mV and left the middle partitions within 0.15 mV of that, so they
# cover the die up to the north edge's outermost straps, which keep the
# north taps open to the chip. Each target is the least reduction of the
# drop in percent (scripts/ir/hot_spots.py); whole is the block's worst,
# the partition's own drop included. With each partition at finger_tb's
# virus power (run 120's closed database, 277.4 mW at 1.25 times) the worst
# drops lie at the same ends: 14.80 mV on VDD at partition 3's feeds
# (3721.3, 500.0) um and 12.95 mV on VSS at partition 0's (28.2, 344.0) um,
# both inside these boxes. With the top's power taken over its virus period
# (run 167's closed database, 277.48 mW at 1.25 times) they lie at the same
# two points, 14.51 mV on VDD and 12.72 mV on VSS, so the boxes and targets
# stand.
set hot_spots {
  west_end      {0.00 241.92 932.08 1677.74}
  east_end      {2827.76 241.92 3759.84 1677.74}
  mesh          {0.00 0.00 3759.84 1648.00}
}
set hot_spot_targets {
  worst         {VDD 5 VSS 5}
  whole         {VDD 5 VSS 5}
  west_end      {VDD 5 VSS 5}
  east_end      {VDD 5 VSS 5}
}

# TopMetal2
# East-west current runs on TopMetal2 from the channel trunks. A strap of
# each rail goes halfway between the grid's own, which fills each 30 um gap
# with a pair at the grid's 6 um spacing, joined to every TopMetal1 strap,
# trunk and partition pin of its net below. The layer carries no signal.
set straps [add_half_pitch_straps TopMetal2 TopMetal1 [dict get $hot_spots mesh] 0.0]
set vias [tcl::mathop::+ 0 {*}[lmap strap $straps { lindex $strap 2 }]]
utl::info FLW 120 "mesh: [llength $straps] TopMetal2 straps, $vias vias to TopMetal1"
