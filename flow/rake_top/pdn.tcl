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

pdngen

# Partitions
# Their TopMetal1 straps are their supply pins, joined to the mesh above.
# This grid is built on its own, after the core's. Built together, pdngen cut
# each band trunk about 10 um below the partition, short of a stack on the
# band's top VDD rail (y = 238.14 um), which was then fed only from the
# channel trunks, 940 um apart, and dropped 1.046% (run 60).
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name partition -macro -cells $partition_master -halo {0 0} \
  -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# Supply taps
# Six TopMetal2 pins a rail, three at the north edge and three at the south,
# at the channels, each on its rail's outermost strap where that strap crosses
# the channel trunk. At each edge the other rail's strap lies further out,
# and TopMetal2 is the top metal, so a chip feed could not reach a tap behind
# it. That strap is opened at the tap, by the layer's spacing on each side,
# and the tap runs out to the die edge through the gap.
proc edge_strap {net_name edge} {
  set layer [[$::block getTech] findLayer TopMetal2]
  set straps {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      lappend straps [list [$box yMin] [$box yMax]]
    }
  }
  set straps [lsort -unique -integer -index 0 $straps]
  expr {$edge eq "north" ? [lindex $straps end] : [lindex $straps 0]}
}

proc open_strap {net_name y1 y2 x1 x2} {
  set layer [[$::block getTech] findLayer TopMetal2]
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
      if {[$box isVia]} {
        odb::dbSBox_destroy $box
        continue
      }
      if {[$box getTechLayer] ne $layer} continue
      set left [$box xMin]
      set right [$box xMax]
      odb::dbSBox_destroy $box
      if {$left < $x1} { odb::dbSBox_create $swire $layer $left $y1 $x1 $y2 STRIPE }
      if {$right > $x2} { odb::dbSBox_create $swire $layer $x2 $y1 $right $y2 STRIPE }
    }
  }
}

proc supply_tap {net_name x edge} {
  set layer [[$::block getTech] findLayer TopMetal2]
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  lassign [edge_strap $net_name $edge] y1 y2
  lassign [edge_strap $other $edge] other_y1 other_y2
  set half [expr {round(6.0 * $::dbu)}]
  set gap [expr {$half + round(2.0 * $::dbu)}]
  set centre [expr {round($x * $::dbu)}]
  if {$edge eq "north" && $other_y1 > $y1} {
    open_strap $other $other_y1 $other_y2 [expr {$centre - $gap}] [expr {$centre + $gap}]
    set y2 [[$::block getDieArea] yMax]
  } elseif {$edge eq "south" && $other_y1 < $y1} {
    open_strap $other $other_y1 $other_y2 [expr {$centre - $gap}] [expr {$centre + $gap}]
    set y1 [[$::block getDieArea] yMin]
  }
  set pin [odb::dbBPin_create [$::block findBTerm $net_name]]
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
