# Antenna diodes beside the gates that the partitions drive
# The partition's abstract carries no antenna values. A diode stands beside
# each partition input pin from the floorplan on and joins the pin's net
# from this stage on (flow/lib/pin_diodes.tcl); one goes beside every gate
# that a partition output drives here.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode partition_diode_$::diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diodes
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} continue
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] ne "INPUT" || [$load getInst] eq $inst} continue
      if {[[[$load getInst] getMaster] isBlock]
          || [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      lassign [[$load getInst] getLocation] x y
      add_diode $net $x $y
    }
  }
}
utl::info FLW 46 "$diodes diodes beside the gates that partition outputs drive"

global_connect
detailed_placement

# Routing capacity
# With Metal3 at 0.5 the band under the two western partitions overflowed by
# about 4,100 (mostly Metal3 and Metal5), while Metal4 stayed at 15% use. These
# adjustments apply to routing alone, so the placement is unchanged. Metal2
# keeps 60% because the channel trunks' via stacks to the band's rails leave
# no Metal2 track under them, and nets must step around. Metal5 keeps 95%:
# at 90% a few cells where the band's traffic crosses a trunk's via stacks
# at x = 1,060 um stayed one track over (2 to 9 overflows). Metal3 keeps 85%.
# Where about 840 nets cross the band at the trunk east of partition 0, the
# first global route left routing cells one track over at 75% (ten, run 133)
# and at 80% (three in run 134, two of them vertical wires from cells under
# the trunk, which the floorplan now keeps out of it; six in run 163, with
# release 1.3's partition views, at x = 965 to 979 um, y = 28 to 201 um, two
# on Metal3 and four on Metal5). At 85% run 163 routed without any.
foreach {layer adjustment} {Metal2 0.4 Metal3 0.15 Metal4 0.15 Metal5 0.05 TopMetal1 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Hold margin of this stage's repairs
# Hold at fast read about 0.07 ns worse on the routed extraction than on this
# stage's estimates (run 127: +0.045 to -0.025 ns; run 136: +0.032 to -0.040
# ns), and run 136's ECO then put 149 hold buffers into the routed band,
# whose reroute of 901 nets left congested guides and a detailed route that
# kept 23 to 27 markers for thirty iterations. This stage repairs hold to
# 0.12 ns (flow/rake_top/setup.tcl keeps 0.05 for the other stages), so that
# those buffers stand before detailed routing.
set hold_margin 0.12
