# Top settings and edits of the ECO stage (flow/lib/eco.tcl)

# Slew bound of the repairs
# The partition's ECO repairs to a slew of 0.75 ns. On the top of run 31 that
# bound found 1,211 nets over it and took 1,429 buffers; 2,295 cells moved
# and detailed route stalled at 762 markers after nine iterations (run 37).
# The top's paths had slack before it (-0.247 ns on one port path), so the
# top keeps the kit's limits, and repair_design mends only what breaks them
# (the band's cfg_ buses over 600 fF, run 33).
set eco_max_slew ""

# Global route of the changes
# The stage's global route of the whole block left congested guides here,
# which detailed route refused (DRT-0352, run 40); the top's changes are
# few (862 cells, 411 moved), and the incremental route served.
set eco_incremental_route 1

# Antenna rounds route only the nets that get a diode, as the partition's
# do. In the plain rounds repair_antennas reroutes globally on its own, and
# on trial run 136 (149 hold buffers, 901 nets rerouted) that reroute left
# congested guides, which detailed route refused (DRT-0352) in the first
# round; the partition met the same in run 49.
set eco_antenna_rounds 0
set eco_incremental_antenna_rounds 3

# Hold into the partitions
# The partition's views take its clock pin's edge as ideal, while the top
# delivers 0.05 ns of slew there at fast, which delays every register of
# the partition by about 0.02 ns. Paths that a partition captures are
# repaired with 0.03 ns more uncertainty for that.
set_clock_uncertainty -hold 0.08 [get_pins u_finger*/clk]

# Clock pins far from their driver
# The tree left band[0].u_band.cfg_wdata_in[42]_u_finger2_register on a
# level-5 net of the register tree, 851 um from its buffer, where sign-off
# read 217 ps of clock slew at typical against 150 (run 66). A register
# on a net above the leaves whose clock pin stands more than 300 um from
# its driver moves to the nearest leaf buffer of the same tree that has room
# under the fanout limit. Leaves themselves reach up to 372 um with at most
# 88 ps.
proc far_clock_pins {limit} {
  set found {}
  foreach net [$::block getNets] {
    if {![string match clknet_* [$net getName]] || [string match *_leaf_* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} { lappend found $iterm $driver }
    }
  }
  return $found
}

proc level_eco_edits {} {
  global block dbu
  set moved_clock_pins 0
  foreach {iterm driver} [far_clock_pins [expr {round(300.0 * $dbu)}]] {
    regexp {_([^_]+_[^_]+)$} [$driver getName] -> tree
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach inst [$block getInsts] {
      if {![string match clkbuf_leaf_*_$tree [$inst getName]]} continue
      set net [[$inst findITerm X] getNet]
      if {[llength [$net getITerms]] > 8} continue
      lassign [$inst getLocation] lx ly
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::warn FLW 130 "no leaf of $tree with room for [[$iterm getInst] getName]"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    utl::info FLW 131 "[[$iterm getInst] getName]/CLK from [$driver getName] to [$best getName], [expr {$best_distance / $dbu}] um"
    incr moved_clock_pins
  }
  utl::info FLW 132 "$moved_clock_pins register clock pins moved to a nearer leaf"
}
