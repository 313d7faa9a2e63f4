# Partition settings and edits of the ECO stage (flow/lib/eco.tcl)

# Clock balance
# The clock stage balanced the register groups on estimated wires; here they
# are brought to the same target on the extraction.
set sram_lead 1.0
proc level_eco_edits {} {
  balance_to_sram_lead $::sram_lead eco
}

# Slew bound of the repairs
# The stage's slew bound of 0.75 ns (flow/lib/eco.tcl) buffered the long
# nets that single gates drive, when the partition came to this stage
# short of setup. On run 82's route the clock balance alone brings setup
# from -0.266 to +0.094 ns, and the bound's repair then buffered 91 nets,
# whose global routes beside the spine in band M, where placement is
# densest (86% in the 100 um square east of x = 800 um around y = 750 um),
# went round by up to 600 um. The partition keeps the kit's limits here,
# as the top does: 54 cells changed in place of 195.
set eco_max_slew ""

# Antenna rounds route only the nets that get a diode (DRT-0352 in run 49's
# first plain round). Run 52's route left two nets over the ratio, and two
# such rounds cleared them.
set eco_antenna_rounds 0
set eco_incremental_antenna_rounds 3

# Global route of the ECO's changes: the whole block, counting the kept
# wires as blockages (flow/lib/eco.tcl). Trials on run 82's route, ending
# setup at slow after the stage's route:
#   slew bound 0.75 ns, whole block          -0.882 ns (run 82)
#   slew bound 0.75 ns, incremental          -1.989 ns
#   kit's limits, incremental                -0.733 ns
#   kit's limits, whole block                +0.031 ns
# The incremental route sent the changed nets the furthest round the dense
# spine, likely because it looks for room only between the kept nets'
# guides.
set eco_incremental_route 0

# Cells kept in place by the legaliser
# The last round routes incrementally, and a net that it routes again can go
# far round in the dense bands: in the release run of 4b5874d (run 127) the
# round's repair ended at +0.108 ns on its estimate, the legaliser moved
# _17452_ (a nand2_1 on beamformer.product_im_re[17]'s path, then over 0.1 ns
# from failing) by 11 um, and the nets at its pins, routed again, grew from
# 6 and 8 fF to 38 and 27 fF: -0.590 ns after the route. Unchanged cells on
# paths within 0.5 ns of failing therefore stay where they are. On that
# run's route, both rounds so (run 131) ended at +0.040 and +0.095 ns after
# their routes, against -0.368 and -0.590 ns; a third round (run 129) and a
# whole-block global route after the incremental one (run 130) made the
# last round worse.
set eco_lock_slack 0.5

# Capacity of the ECO's global route
# The level's adjustments leave a full detailed route room to work. Here
# the other nets keep their wires and only a few hundred are routed, so the
# ECO's global route counts the tracks as they stand, keeping a little room
# on Metal2 for pin access. With the level's adjustments, an incremental
# route in the trials sent the tie net of walsh_a.memory's B_DIN[23] across
# the SRAM on Metal4, where detailed route shorted it to the SRAM's supply
# pins (24 markers); with these it ended with none. All four trials above
# but run 82 used these.
foreach {layer adjustment} {Metal2 0.15 Metal3 0.0 Metal4 0.0 Metal5 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
