# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Band rows, trunks and the TopMetal2 mesh
# The band's TopMetal1 trunks stand under the partitions only, so none falls
# into a channel or a margin. They stop at the partitions, which own that layer.
# The channel trunks are wider, since they also feed the partitions' sides
# from the taps at the channel ends.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
for {set index 0} {$index < 4} {incr index} {
  add_pdn_stripe -grid core -layer TopMetal1 -width 3.20 -spacing 4.0 \
    -pitch 45.60 -number_of_straps 19 -extend_to_boundary -starts_with POWER \
    -offset [expr {$edge_margin + $index * ($partition_width + $channel) + 8.0}]
}
add_pdn_stripe -grid core -layer TopMetal1 -width 12.00 -spacing 4.0 \
  -pitch [expr {$partition_width + $channel}] -number_of_straps 3 -extend_to_boundary \
  -starts_with POWER -offset [expr {$edge_margin + $partition_width + $channel / 2 - 8.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width 6.00 -spacing 6.0 \
  -pitch 48.00 -offset 8.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Their TopMetal1 straps are their supply pins, joined to the mesh above.
define_pdn_grid -name partition -macro -cells $partition_master -halo {0 0} \
  -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# Supply taps
# Six TopMetal2 pins a rail, three at the north edge and three at the south,
# at the channels, each on its rail's outermost strap where that strap crosses
# the channel trunk.
proc supply_tap {net_name x edge} {
  set net [$::block findNet $net_name]
  set bterm [$::block findBTerm $net_name]
  set layer [[$::block getTech] findLayer TopMetal2]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} continue
      lappend straps [list [$box yMin] [$box yMax]]
    }
  }
  set straps [lsort -integer -index 0 $straps]
  lassign [expr {$edge eq "north" ? [lindex $straps end] : [lindex $straps 0]}] y1 y2
  set half [expr {round(6.0 * $::dbu)}]
  set centre [expr {round($x * $::dbu)}]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [expr {$centre - $half}] $y1 [expr {$centre + $half}] $y2
  $pin setPlacementStatus FIRM
}

# pdngen leaves a pin at each end of every TopMetal2 strap. Only the taps stay.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  $bterm setSigType [[$block findNet $net] getSigType]
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
}

for {set index 0} {$index < 3} {incr index} {
  set x [expr {$edge_margin + ($index + 1) * $partition_width + $index * $channel + $channel / 2}]
  foreach net {VDD VSS} {
    supply_tap $net [expr {$net eq "VDD" ? $x - 8.0 : $x + 8.0}] north
    supply_tap $net [expr {$net eq "VDD" ? $x - 8.0 : $x + 8.0}] south
  }
}
