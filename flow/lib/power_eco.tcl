# Power-virus ECO: straps, vias and spread clock buffers at the level's IR
# hot spots (flow/LEVEL/power_eco.tcl), on the closed database
source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage final {slow fast}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers_for_level
set_dont_use $dont_use_cells

proc to_dbu {microns} { expr {round($microns * $::dbu)} }
proc microns {value} { format %.2f [expr {double($value) / $::dbu}] }
proc box_dbu {box} { lmap value $box { to_dbu $value } }
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

source flow/lib/extract.tcl
source flow/lib/congestion_report.tcl
source flow/lib/antenna_rounds.tcl
extract_corners power_eco_before
report_clock_arrivals power_eco_before
report_stage_timing power_eco_before

# Shapes already in the layout
# Every wire, via, pin and macro on the layers that new straps and vias use,
# in 5 um bins, so that a new shape is placed only where it keeps the
# layer's spacing to all of them. A macro counts as its whole outline on
# each layer that it draws.
set bin [to_dbu 5.0]
proc add_obstacle {layer x1 y1 x2 y2 {owner ""}} {
  for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
    for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
      lappend ::obstacles($layer,$i,$j) [list $x1 $y1 $x2 $y2 $owner]
    }
  }
}

proc add_via_obstacles {via x y {owner ""}} {
  foreach box [$via getBoxes] {
    add_obstacle [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner
  }
}

proc via_origin {via placed} {
  set box [$via getBBox]
  list [expr {[$placed xMin] - [$box xMin]}] [expr {[$placed yMin] - [$box yMin]}]
}

proc collect_obstacles {} {
  array unset ::obstacles
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            add_via_obstacles $via {*}[via_origin $via $box] supply:[$net getName]
          } else {
            add_obstacle [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
              supply:[$net getName]
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          add_via_obstacles $via {*}[via_origin $via $shape] [$net getName]
        } else {
          add_obstacle [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
            [$net getName]
        }
      }
    }
  }

  foreach bterm [$::block getBTerms] {
    set owner ""
    if {[$bterm getSigType] in {POWER GROUND}} { set owner supply:[[$bterm getNet] getName] }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        add_obstacle [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
      }
    }
  }

  set drawn [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $drawn $name]} {
      set layers {}
      foreach obstruction [$master getObstructions] { lappend layers [[$obstruction getTechLayer] getName] }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] { lappend layers [[$geometry getTechLayer] getName] }
        }
      }
      dict set drawn $name [lsearch -all -inline -not [lsort -unique $layers] Metal1]
    }
    set box [$inst getBBox]
    foreach layer [dict get $drawn $name] {
      add_obstacle $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# What a new shape would meet within the margin: the signal nets whose
# wires are there, and "fixed" for anything else (supply shapes, pins,
# macros). Wires of nets already given up for rerouting don't count, nor,
# where a net is named, the supply shapes of that net, which the new shape
# extends.
proc conflicts {layer box margin {net_name ""}} {
  lassign $box x1 y1 x2 y2
  set grown [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  lassign $grown gx1 gy1 gx2 gy2
  set found {}
  for {set i [expr {$gx1 / $::bin}]} {$i <= $gx2 / $::bin} {incr i} {
    for {set j [expr {$gy1 / $::bin}]} {$j <= $gy2 / $::bin} {incr j} {
      if {![info exists ::obstacles($layer,$i,$j)]} continue
      foreach obstacle $::obstacles($layer,$i,$j) {
        if {![overlaps $grown $obstacle]} continue
        set owner [lindex $obstacle 4]
        if {$net_name ne "" && $owner eq "supply:$net_name"} continue
        if {$owner eq "" || [string match supply:* $owner]} {
          set owner fixed
        } elseif {[dict exists $::ripped $owner]} continue
        if {$owner ni $found} { lappend found $owner }
      }
    }
  }
  return $found
}

# Spacing kept to other shapes: the tech LEF's spacing for wide shapes on the
# thin layers (0.24 um, rounded up), and its single value on the thick ones
set spacing_margin {Metal2 0.25 Metal3 0.25 Metal4 0.25 Metal5 0.25 TopMetal1 1.64 TopMetal2 2.00}
proc margin {layer} { to_dbu [dict get $::spacing_margin $layer] }

# New supply shapes
set eco_swires [dict create]
set added [dict create straps 0 vias 0 stacks 0]
proc eco_swire {net_name} {
  if {![dict exists $::eco_swires $net_name]} {
    dict set ::eco_swires $net_name [odb::dbSWire_create [$::block findNet $net_name] ROUTED]
  }
  dict get $::eco_swires $net_name
}

proc add_shape {net_name layer box} {
  odb::dbSBox_create [eco_swire $net_name] [$::tech findLayer $layer] {*}$box STRIPE
  add_obstacle $layer {*}$box supply:$net_name
}

proc add_via {net_name via x y} {
  odb::dbSBox_create [eco_swire $net_name] $via $x $y STRIPE
  add_via_obstacles $via $x $y supply:$net_name
  dict incr ::added vias
}

# Vias of the stacks from the Metal1 rails up: the grid's own arrays, with
# fewer cut columns where a full stack does not fit between the signal wires
proc stack_vias {columns} {
  set top_columns [dict get {8 3 4 2 2 1} $columns]
  set vias {}
  foreach {name count} [list via1_2 $columns via2_3 $columns via3_4 $columns via4_5 $columns via5_6 $top_columns] {
    set template [lindex [lsearch -all -inline -glob [lmap via [$::block getVias] {$via getName}] "${name}_3200_440_1_*"] 0]
    set copy "${name}_eco_$count"
    set via [$::block findVia $copy]
    if {$via eq "NULL"} {
      set source [$::block findVia $template]
      set via [odb::dbVia_create $::block $copy]
      $via setViaGenerateRule [$source getViaGenerateRule]
      set params [$source getViaParams]
      $params setNumCutCols $count
      # Two cuts leave a Metal3 pad of 0.14 um2 against the 0.144 um2 minimum
      # area (M3.d), so its enclosure along the row is doubled.
      if {$count == 2 && $name eq "via2_3"} { $params setXTopEnclosure [expr {2 * [$params getXTopEnclosure]}] }
      if {$count == 2 && $name eq "via3_4"} { $params setXBottomEnclosure [expr {2 * [$params getXBottomEnclosure]}] }
      $via setViaParams $params
    }
    lappend vias $via
  }
  return $vias
}

proc via_boxes {vias x y} {
  set boxes {}
  foreach via $vias {
    foreach box [$via getBoxes] {
      lappend boxes [[$box getTechLayer] getName] \
        [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Metal1 rails of a net's own grid (not the shapes added here) centred
# from y1 to y2 and running at least from x1 to x2, as their centre lines
proc grid_rails {net_name y1 y2 x1 x2} {
  set rails {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    if {$swire in [dict values $::eco_swires]} continue
    foreach rail [$swire getWires] {
      if {[$rail isVia] || [$rail getWireShapeType] ne "FOLLOWPIN"} continue
      set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
      if {$y < $y1 || $y > $y2 || [$rail xMin] > $x1 || [$rail xMax] < $x2} continue
      lappend rails $y
    }
  }
  return $rails
}

# A stack under a TopMetal1 strap on each rail of its net that crosses it
# inside the box, where no stack stands yet. A rail up to reach um beyond an
# end of the strap gets one too, and the strap is lengthened to it. The
# stack's pads keep their spacing on Metal2 to Metal5 to every supply
# shape, pin and macro. Signal wires in the way are given up and routed
# again, up to rip_limit nets a stack and never a clock net; with a limit
# of 0 the stacks go only where the wires leave room. Of a full stack and
# four or two cut columns, at each track under the strap, the one that
# gives up the fewest nets is taken.
set ripped [dict create]
proc add_rail_stacks {net_name strap box rip_limit {reach 0}} {
  lassign $strap sx1 sy1 sx2 sy2
  lassign [box_dbu $box] bx1 by1 bx2 by2
  set reach [to_dbu $reach]
  set placed 0
  set blocked 0
  if {$sx1 < $bx1 || $sx2 > $bx2} { return [list 0 0] }
  set step [to_dbu 0.48]
  set top_pad [[lindex [stack_vias 8] end] getBBox]
  foreach y [grid_rails $net_name $by1 $by2 $sx1 $sx2] {
    if {$y < $sy1 - $reach || $y > $sy2 + $reach} continue
    if {"fixed" in [conflicts Via1 [list $sx1 [expr {$y - 1}] $sx2 [expr {$y + 1}]] 0]} continue

    # The strap's top pad sits inside the strap, or on its new length
    set ty1 [expr {$y + [$top_pad yMin]}]
    set ty2 [expr {$y + [$top_pad yMax]}]
    set lengths {}
    if {$ty1 < $sy1} { lappend lengths [list $sx1 $ty1 $sx2 $sy1] }
    if {$ty2 > $sy2} { lappend lengths [list $sx1 $sy2 $sx2 $ty2] }
    set length_nets {}
    foreach length $lengths {
      lappend length_nets {*}[conflicts TopMetal1 $length [margin TopMetal1] $net_name]
    }

    set best ""
    foreach columns {8 4 2} {
      set vias [stack_vias $columns]
      set top_box [[lindex $vias end] getBBox]
      set room [expr {($sx2 - $sx1) - ([$top_box xMax] - [$top_box xMin])}]
      set centre [expr {($sx1 + $sx2) / 2}]
      for {set shift 0} {$shift <= $room / 2} {incr shift $step} {
        foreach x [lsort -unique [list [expr {$centre - $shift}] [expr {$centre + $shift}]]] {
          set nets $length_nets
          foreach {layer pad} [via_boxes $vias $x $y] {
            if {$layer ni {Metal2 Metal3 Metal4 Metal5}} continue
            lappend nets {*}[conflicts $layer $pad [margin $layer]]
          }
          set nets [lsort -unique $nets]
          if {"fixed" in $nets || [llength $nets] > $rip_limit} continue
          if {[llength [lmap name $nets { if {[dict exists $::clock_nets $name]} { set name } else continue }]]} continue
          if {$best eq "" || [llength $nets] < [llength [lindex $best 2]]} { set best [list $vias $x $nets] }
        }
      }
    }
    if {$best eq ""} { incr blocked; continue }
    lassign $best vias x nets
    foreach name $nets { dict set ::ripped $name 1 }
    foreach via $vias { add_via $net_name $via $x $y }
    foreach length $lengths { add_shape $net_name TopMetal1 $length }
    incr placed
  }
  dict incr ::added stacks $placed
  return [list $placed $blocked]
}

# Metal5 bridges along the rails
# Where strong buffers crowd a rail section between two of the grid's
# straps and no strap can be added between them, the drop is in the Metal1
# rail and in the one stack at each end. A Metal5 bar of the grid's own
# width (1.6 um) along the rail joins the two straps' Metal5 pads, and
# stacks from the rail up to the bar every step share the current. The bar
# and each stack give up at most rip_limit signal nets and never a clock
# net. Where the whole span would meet a fixed shape or more nets, the
# longest clear bar from one of the straps serves, and a stack that would
# meet them is skipped. Returns rails bridged, rails left out and stacks
# added.
proc add_rail_bridges {net_name span rip_limit {step 4.8}} {
  lassign [box_dbu $span] bx1 by1 bx2 by2
  set half [to_dbu 0.8]
  set step [to_dbu $step]
  set vias [lrange [stack_vias 8] 0 3]
  set bridged 0
  set left 0
  set stacks 0
  foreach y [grid_rails $net_name $by1 $by2 $bx1 $bx2] {
    # The whole span, or else the longest bar from either strap that
    # leaves the way clear, at least two steps long
    set best ""
    foreach {from towards} [list $bx1 1 $bx2 -1] {
      for {set length [expr {$bx2 - $bx1}]} {$length >= 2 * $step} {set length [expr {$length - $step}]} {
        set other [expr {$from + $towards * $length}]
        set bar [list [expr {min($from, $other)}] [expr {$y - $half}] [expr {max($from, $other)}] [expr {$y + $half}]]
        set nets [conflicts Metal5 $bar [margin Metal5] $net_name]
        set clocks [lmap name $nets { if {[dict exists $::clock_nets $name]} { set name } else continue }]
        if {"fixed" in $nets || [llength $clocks] || [llength $nets] > $rip_limit} continue
        if {$best eq "" || $length > [lindex $best 0]} { set best [list $length $bar $nets] }
        break
      }
    }
    if {$best eq ""} {
      utl::warn FLW 112 "$net_name rail at y = [microns $y] um: no Metal5 bridge"
      incr left
      continue
    }
    lassign $best length bar nets
    if {$length < $bx2 - $bx1} {
      utl::info FLW 114 "$net_name rail at y = [microns $y] um: Metal5 bar from [microns [lindex $bar 0]] to [microns [lindex $bar 2]] um only"
    }
    foreach name $nets { dict set ::ripped $name 1 }
    add_shape $net_name Metal5 $bar
    incr bridged
    # Stacks along the bar, a step apart, clear of the straps' own
    lassign $bar barx1 - barx2
    for {set x [expr {$bx1 + $step}]} {$x <= $bx2 - $step} {incr x $step} {
      if {$x < $barx1 || $x > $barx2} continue
      if {"fixed" in [conflicts Via1 [list [expr {$x - $step / 2}] [expr {$y - 1}] [expr {$x + $step / 2}] [expr {$y + 1}]] 0]} continue
      set nets {}
      foreach {layer pad} [via_boxes $vias $x $y] {
        if {$layer eq "Metal5"} {
          lappend nets {*}[conflicts $layer $pad [margin $layer] $net_name]
        } elseif {$layer in {Metal2 Metal3 Metal4}} {
          lappend nets {*}[conflicts $layer $pad [margin $layer]]
        }
      }
      set nets [lsort -unique $nets]
      if {"fixed" in $nets || [llength $nets] > $rip_limit} continue
      if {[llength [lmap name $nets { if {[dict exists $::clock_nets $name]} { set name } else continue }]]} continue
      foreach name $nets { dict set ::ripped $name 1 }
      foreach via $vias { add_via $net_name $via $x $y }
      incr stacks
    }
  }
  dict incr ::added stacks $stacks
  return [list $bridged $left $stacks]
}

# Stacks on the die's south edge rail
# The edge rail is centred on the edge, so the grid's own stacks put half of
# each pad outside the partition, where the top's wires turn into the
# pins. These stacks keep every pad inside instead: the cuts sit in the
# rail's inner half, with the thin enclosure across the rail, and two cuts
# wide. The TopVia1 stands higher, under the strap's centre, so that its
# TopMetal1 pad also ends inside, and a Metal5 patch joins the two. Pads
# keep the spacing margin to the pins, which puts them inside the
# abstract's obstruction beside each pin column, where the top's router
# keeps its own spacing.
proc edge_via {name template cuts bottom top} {
  set via [$::block findVia $name]
  if {$via ne "NULL"} { return $via }
  set template [lindex [lsearch -all -inline -glob [lmap via [$::block getVias] {$via getName}] $template] 0]
  set source [$::block findVia $template]
  set via [odb::dbVia_create $::block $name]
  $via setViaGenerateRule [$source getViaGenerateRule]
  set params [$source getViaParams]
  $params setNumCutCols $cuts
  $params setNumCutRows 1
  lassign [lmap value [concat $bottom $top] { to_dbu $value }] bottom_x bottom_y top_x top_y
  $params setXBottomEnclosure $bottom_x
  $params setYBottomEnclosure $bottom_y
  $params setXTopEnclosure $top_x
  $params setYTopEnclosure $top_y
  $via setViaParams $params
  return $via
}

proc add_edge_stacks {net_name strap box rip_limit} {
  lassign $strap sx1 sy1 sx2 sy2
  lassign [box_dbu $box] bx1 by1 bx2 by2
  set edge [[$::block getDieArea] yMin]
  set lower [list \
    [edge_via via1_2_edge via1_2_3200_440_* 2 {0.05 0.01} {0.065 0.005}] \
    [edge_via via2_3_edge via2_3_3200_440_* 2 {0.065 0.005} {0.065 0.005}] \
    [edge_via via3_4_edge via3_4_3200_440_* 2 {0.065 0.005} {0.065 0.005}] \
    [edge_via via4_5_edge via4_5_3200_440_* 2 {0.065 0.005} {0.065 0.005}]]
  set upper [edge_via via5_6_edge via5_6_3200_440_* 2 {0.1 0.1} {0.42 0.42}]
  set inside [to_dbu 0.01]
  set upper_box [$upper getBBox]
  set upper_y [expr {$edge + $inside - [$upper_box yMin]}]
  set upper_x [expr {($sx1 + $sx2) / 2}]
  set step [to_dbu 0.02]
  set reach [to_dbu 2.0]
  set placed 0
  set blocked 0
  foreach y [grid_rails $net_name $edge $edge $sx1 $sx2] {
    if {$y < $by1 || $y > $by2 || $sx1 < $bx1 || $sx2 > $bx2} continue
    if {"fixed" in [conflicts Via1 [list $sx1 [expr {$y - 1}] $sx2 [expr {$y + 1}]] 0]} continue

    set lower_y [expr {$edge + $inside - [[[lindex $lower 1] getBBox] yMin]}]
    set best ""
    for {set shift 0} {$shift <= $reach} {incr shift $step} {
      foreach x [lsort -unique [list [expr {$upper_x - $shift}] [expr {$upper_x + $shift}]]] {
        set nets {}
        set patch [list [expr {min($x, $upper_x)}] $lower_y [expr {max($x, $upper_x)}] $upper_y]
        foreach {layer pad} [concat [via_boxes $lower $x $lower_y] [via_boxes [list $upper] $upper_x $upper_y]] {
          if {$layer ni {Metal2 Metal3 Metal4 Metal5}} continue
          lappend nets {*}[conflicts $layer $pad [margin $layer]]
          if {$layer ne "Metal5"} continue
          lassign $pad px1 py1 px2 py2
          lset patch 0 [expr {min([lindex $patch 0], $px1)}]
          lset patch 1 [expr {min([lindex $patch 1], $py1)}]
          lset patch 2 [expr {max([lindex $patch 2], $px2)}]
          lset patch 3 [expr {max([lindex $patch 3], $py2)}]
        }
        lappend nets {*}[conflicts Metal5 $patch [margin Metal5]]
        set nets [lsort -unique $nets]
        if {"fixed" in $nets || [llength $nets] > $rip_limit} continue
        if {[llength [lmap name $nets { if {[dict exists $::clock_nets $name]} { set name } else continue }]]} continue
        if {$best eq "" || [llength $nets] < [llength [lindex $best 2]]} { set best [list $x $patch $nets] }
      }
      if {$best ne "" && ![llength [lindex $best 2]]} break
    }
    if {$best eq ""} { incr blocked; continue }
    lassign $best x patch nets
    foreach name $nets { dict set ::ripped $name 1 }
    foreach via $lower { add_via $net_name $via $x $lower_y }
    add_via $net_name $upper $upper_x $upper_y
    add_shape $net_name Metal5 $patch
    incr placed
  }
  dict incr ::added stacks $placed
  return [list $placed $blocked]
}

# Straps of a layer, found in the grid itself (not those added here)
proc grid_straps {layer} {
  set straps {}
  set own [dict values $::eco_swires]
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      if {$swire in $own} continue
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
        lappend straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}

# Vias from a new strap down to every shape of its net on the layer below
# that it crosses: grid wires and macro pins. The via is the grid's own array
# with the most cuts that fits the crossing.
proc lower_shapes {net_name lower_layer strap} {
  set lower [$::tech findLayer $lower_layer]
  set shapes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $lower} continue
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach iterm [[$::block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getOrigin] origin_x origin_y
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $lower} continue
        if {[$inst getOrient] ne "R0"} { utl::error FLW 91 "[$inst getName] is not placed R0" }
        lappend shapes [list [expr {$origin_x + [$geometry xMin]}] [expr {$origin_y + [$geometry yMin]}] \
          [expr {$origin_x + [$geometry xMax]}] [expr {$origin_y + [$geometry yMax]}]]
      }
    }
  }
  return [lmap shape $shapes { if {![overlaps $shape $strap]} continue; set shape }]
}

proc connect_down {net_name upper_layer lower_layer strap} {
  set shapes [lower_shapes $net_name $lower_layer $strap]
  set candidates {}
  foreach via [$::block getVias] {
    set layers [lsort [lsearch -all -inline -not [lmap box [$via getBoxes] {[$box getTechLayer] getName}] *Via*]]
    if {[lsort -unique $layers] ne [lsort [list $lower_layer $upper_layer]]} continue
    set cuts [llength [lsearch -all [lmap box [$via getBoxes] {[$box getTechLayer] getType}] CUT]]
    lappend candidates [list $cuts $via]
  }
  set candidates [lsort -integer -decreasing -index 0 $candidates]

  set count 0
  lassign $strap sx1 sy1 sx2 sy2
  foreach shape $shapes {
    lassign $shape lx1 ly1 lx2 ly2
    set ox1 [expr {max($sx1, $lx1)}]
    set oy1 [expr {max($sy1, $ly1)}]
    set ox2 [expr {min($sx2, $lx2)}]
    set oy2 [expr {min($sy2, $ly2)}]
    if {$ox1 >= $ox2 || $oy1 >= $oy2} continue
    set x [expr {($ox1 + $ox2) / 2}]
    set y [expr {($oy1 + $oy2) / 2}]
    foreach candidate $candidates {
      set via [lindex $candidate 1]
      set fits 1
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        set placed [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        lassign $placed px1 py1 px2 py2
        if {$layer eq $lower_layer} { lassign $shape cx1 cy1 cx2 cy2 } elseif {$layer eq $upper_layer} { lassign $strap cx1 cy1 cx2 cy2 } else continue
        if {$px1 < $cx1 || $py1 < $cy1 || $px2 > $cx2 || $py2 > $cy2} { set fits 0; break }
      }
      if {$fits} {
        add_via $net_name $via $x $y
        incr count
        break
      }
    }
  }
  return $count
}

# Straps that this stage added on a layer
proc eco_straps {net_name layer} {
  if {![dict exists $::eco_swires $net_name]} { return {} }
  set straps {}
  foreach box [[dict get $::eco_swires $net_name] getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $straps
}

# Straps halfway between the grid's own, of the same width, across the box,
# on every rail where the layer keeps its spacing. Each reaches on along its
# length, by up to reach um, to the nearest shape of its net on the layer
# below beyond each end of the box, and joins that layer wherever it
# crosses its own net.
proc add_half_pitch_straps {layer lower_layer box reach} {
  set vertical [expr {[[$::tech findLayer $layer] getDirection] eq "VERTICAL"}]
  lassign [box_dbu $box] bx1 by1 bx2 by2
  set reach [to_dbu $reach]
  set new {}
  foreach net_name {VDD VSS} {
    set positions {}
    foreach strap [grid_straps $layer] {
      lassign $strap name x1 y1 x2 y2
      if {$name ne $net_name} continue
      lappend positions [expr {$vertical ? [list $x1 $x2] : [list $y1 $y2]}]
    }
    set positions [lsort -unique -integer -index 0 $positions]
    for {set index 0} {$index < [llength $positions] - 1} {incr index} {
      lassign [lindex $positions $index] low high
      set pitch [expr {[lindex $positions [expr {$index + 1}] 0] - $low}]
      set low [expr {$low + $pitch / 2}]
      set high [expr {$high + $pitch / 2}]
      if {$vertical && ($low < $bx1 || $high > $bx2)} continue
      if {!$vertical && ($low < $by1 || $high > $by2)} continue

      # Ends: along x for a horizontal strap, along y for a vertical one
      lassign [expr {$vertical ? [list $by1 $by2] : [list $bx1 $bx2]}] start end
      set corridor [expr {$vertical ? [list $low [expr {$start - $reach}] $high [expr {$end + $reach}]] \
        : [list [expr {$start - $reach}] $low [expr {$end + $reach}] $high]}]
      set first $start
      set last $end
      foreach shape [lower_shapes $net_name $lower_layer $corridor] {
        lassign [expr {$vertical ? [list [lindex $shape 1] [lindex $shape 3]] : [list [lindex $shape 0] [lindex $shape 2]]}] shape_low shape_high
        if {$shape_high <= $start && ($first == $start || $shape_low > $first)} { set first $shape_low }
        if {$shape_low >= $end && ($last == $end || $shape_high < $last)} { set last $shape_high }
      }
      # A strap that an earlier spot put in the same column is met, not
      # crossed: the new one stops a strap width inside it and is fed through
      # it. Release 1.0 lost band S's three columns at the SRAM clock root
      # because each new strap counted the earlier one as an obstacle.
      set joins 0
      foreach earlier [eco_straps $net_name $layer] {
        lassign $earlier ex1 ey1 ex2 ey2
        lassign [expr {$vertical ? [list $ex1 $ex2 $ey1 $ey2] : [list $ey1 $ey2 $ex1 $ex2]}] across_low across_high along_low along_high
        if {$across_low != $low || $across_high != $high} continue
        if {$along_high <= $first || $along_low >= $last} continue
        set width [expr {$high - $low}]
        if {$along_low <= $first && $along_high >= $last} {
          set first $along_low
          set last $along_high
          set joins -1
          break
        } elseif {$along_low > $first && $along_high >= $last} {
          set last [expr {min($last, $along_low + $width)}]
          set joins 1
        } elseif {$along_low <= $first && $along_high < $last} {
          set first [expr {max($first, $along_high - $width)}]
          set joins 1
        }
      }
      set strap [expr {$vertical ? [list $low $first $high $last] : [list $first $low $last $high]}]
      if {$joins < 0} {
        lappend new [list $net_name $strap 0]
        continue
      }
      if {[llength [conflicts $layer $strap [margin $layer] [expr {$joins ? $net_name : ""}]]]} {
        utl::warn FLW 92 "no room for a $net_name strap on $layer at [lmap value $strap {microns $value}]"
        continue
      }
      if {!$joins && ![llength [lower_shapes $net_name $lower_layer $strap]]} {
        utl::warn FLW 93 "$net_name strap on $layer at [lmap value $strap {microns $value}] would cross no $lower_layer of its net"
        continue
      }
      add_shape $net_name $layer $strap
      set joined [connect_down $net_name $layer $lower_layer $strap]
      dict incr ::added straps
      lappend new [list $net_name $strap $joined]
    }
  }
  return $new
}

# Clock buffers
# A buffer of the clock tree that stands within the spacing of a stronger
# one is moved to the nearest place that is clear of all of them, no
# further than the limit, so their current reaches the grid over more rail
# sections and stacks. The legaliser then places it on a free site with
# every other cell locked.
# Buffers as strong as sg13g2_buf_8 and stronger count. The SRAMs' delay
# chains and the leaf inverters draw little and stay.
set clock_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set clock_buffer_area [expr {[$clock_buffer_master getWidth] * [$clock_buffer_master getHeight]}]
proc clock_buffers {box} {
  lassign [box_dbu $box] bx1 by1 bx2 by2
  set buffers {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::clock_nets [[$iterm getNet] getName]]} {
        set clock 1
      }
    }
    if {!$clock || [string match *gcp* [$master getName]]} continue
    if {[$master getWidth] * [$master getHeight] < $::clock_buffer_area} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x < $bx1 || $x > $bx2 || $y < $by1 || $y > $by2} continue
    lappend buffers [list [expr {[$master getWidth] * [$master getHeight]}] $inst $x $y]
  }
  return [lsort -integer -decreasing -index 0 $buffers]
}

proc crowded {x y kept spacing_x spacing_y} {
  foreach place $kept {
    lassign $place kx ky
    if {abs($x - $kx) < $spacing_x && abs($y - $ky) < $spacing_y} { return 1 }
  }
  return 0
}

proc count_bunched {box spacing_x spacing_y} {
  set kept {}
  set bunched 0
  foreach buffer [clock_buffers $box] {
    lassign $buffer area inst x y
    if {[crowded $x $y $kept [to_dbu $spacing_x] [to_dbu $spacing_y]]} { incr bunched }
    lappend kept [list $x $y]
  }
  return $bunched
}

# Free sites of the rows once the fillers are gone
proc map_rows {} {
  set ::rows [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  array unset ::occupied
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    lappend ::occupied([$box yMin]) [list [$box xMin] [$box xMax] $inst]
  }
}

proc free_site {x1 x2 y} {
  if {![dict exists $::rows $y]} { return "" }
  foreach row [dict get $::rows $y] {
    lassign $row rx1 rx2 orient site
    if {$x1 < $rx1 || $x2 > $rx2 || ($x1 - $rx1) % $site} continue
    if {[info exists ::occupied($y)]} {
      foreach span $::occupied($y) {
        lassign $span a b
        if {$x1 < $b && $a < $x2} { return "" }
      }
    }
    return $orient
  }
  return ""
}

proc spread_clock_buffers {box spacing_x spacing_y limit} {
  set spacing_x [to_dbu $spacing_x]
  set spacing_y [to_dbu $spacing_y]
  set limit [to_dbu $limit]
  set site [to_dbu 0.48]
  set row [to_dbu 3.78]
  set offsets {}
  for {set dy [expr {-$limit / $row * $row}]} {$dy <= $limit} {incr dy $row} {
    for {set dx [expr {-$limit / $site * $site}]} {$dx <= $limit} {incr dx $site} {
      if {hypot($dx, $dy) <= $limit} { lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy] }
    }
  }
  set offsets [lsort -real -index 0 $offsets]
  set kept {}
  set moved {}
  foreach buffer [clock_buffers $box] {
    lassign $buffer area inst x y
    if {![crowded $x $y $kept $spacing_x $spacing_y]} {
      lappend kept [list $x $y]
      continue
    }
    set bbox [$inst getBBox]
    set width [expr {[$bbox xMax] - [$bbox xMin]}]
    set target ""
    foreach offset $offsets {
      lassign $offset distance dx dy
      set nx [expr {[$bbox xMin] + $dx}]
      set ny [expr {[$bbox yMin] + $dy}]
      if {[crowded [expr {$x + $dx}] [expr {$y + $dy}] $kept $spacing_x $spacing_y]} continue
      set orient [free_site $nx [expr {$nx + $width}] $ny]
      if {$orient eq ""} continue
      set target [list $nx $ny $orient $dx $dy]
      break
    }
    if {$target eq ""} {
      utl::warn FLW 94 "[$inst getName] stays bunched: no free site clear of the others within [microns $limit] um"
      lappend kept [list $x $y]
      continue
    }
    lassign $target nx ny orient dx dy
    set old [$bbox yMin]
    set ::occupied($old) [lsearch -all -inline -not -exact -index 2 $::occupied($old) $inst]
    $inst setOrient $orient
    $inst setLocation $nx $ny
    lappend ::occupied($ny) [list $nx [expr {$nx + $width}] $inst]
    lappend kept [list [expr {$x + $dx}] [expr {$y + $dy}]]
    lappend moved $inst
  }
  return $moved
}

# Clock nets, which no stack displaces
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }

# The router's own checker over the whole die, fixed wires included, in a
# fresh session on a saved database. (Run in this session, its design data
# stayed as first read, and the route below then ignored the new shapes.)
proc router_markers {tag database} {
  set die [$::block getDieArea]
  set script $::build/$tag.drc.tcl
  set handle [open $script w]
  puts $handle "read_db $database"
  puts $handle "drt::check_drc -box {[$die xMin] [$die yMin] [$die xMax] [$die yMax]} -output_file $::build/$tag.drc.rpt"
  close $handle
  if {[catch {exec openroad -no_init -exit -threads $::env(THREADS) $script > $::build/$tag.drc.log 2>@1} message]} {
    utl::error FLW 104 "the router's checker failed on $database ($message): $::build/$tag.drc.log"
  }
  set handle [open $::build/$tag.drc.rpt]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  utl::info FLW 100 "$tag: $count router markers"
  return $count
}
set markers_before [router_markers power_eco_before $build/final.odb]

# The level's hot spots and what each gets
collect_obstacles
remove_fillers
map_rows
source flow/$level/power_eco.tcl

set moved_buffers {}
if {![info exists clock_spots]} { set clock_spots {} }
foreach spot $clock_spots {
  set box [dict get $hot_spots $spot]
  set bunched [count_bunched $box {*}$clock_spacing]
  set moved [spread_clock_buffers $box {*}$clock_spacing $clock_move_limit]
  utl::info FLW 102 "$spot: $bunched clock buffers bunched, [llength $moved] moved"
  lappend moved_buffers {*}$moved
}

# Legal placement of the moved buffers, every other cell locked
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
set locked 0
foreach inst [$block getInsts] {
  if {$inst in $moved_buffers || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  incr locked
}
if {[llength $moved_buffers]} { detailed_placement }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $placed [$inst getName]] 1]
  }
}
check_placement -verbose
utl::info FLW 95 "[llength $moved_buffers] clock buffers moved, $locked cells locked"
foreach spot $clock_spots {
  utl::info FLW 103 "$spot: [count_bunched [dict get $hot_spots $spot] {*}$clock_spacing] clock buffers bunched after legalisation"
}
foreach inst $moved_buffers {
  lassign [$inst getLocation] x y
  utl::info FLW 96 "[$inst getName] at ([microns $x], [microns $y]) um"
}

# Route of the moved buffers' nets and of the nets given up for stacks only
global_route -start_incremental
set unrouted [dict create]
foreach inst $moved_buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set unrouted [$net getName] buffer
  }
}
foreach name [dict keys $ripped] { dict set unrouted $name stack }
foreach name [dict keys $unrouted] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file [congestion_report $build/power_eco.congestion.rpt]
set counts [dict create buffer 0 stack 0]
dict for {name reason} $unrouted { dict incr counts $reason }
utl::info FLW 97 "[dict get $counts buffer] nets of moved buffers and [dict get $counts stack] nets in the way of stacks unrouted"
# No antenna rounds unless the level asks, plain or incremental
# (flow/lib/antenna_rounds.tcl): on the partition the plain rounds' route
# refused their guides (DRT-0352, run 49). What is left shows in
# power_eco.antenna.rpt.
if {![info exists power_eco_antenna_rounds]} { set power_eco_antenna_rounds 0 }
detailed_route_with_antennas power_eco $power_eco_antenna_rounds
if {[info exists power_eco_incremental_antenna_rounds]} {
  repair_antennas_incremental power_eco $power_eco_incremental_antenna_rounds
}
if {![design_is_routed]} { utl::error FLW 98 "unrouted nets remain after the route" }

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/power_eco.$net.rpt
}
utl::info FLW 99 "added [dict get $added straps] straps, [dict get $added stacks] rail stacks, [dict get $added vias] vias"

rename_nets_named_after_cells
write_db $build/power_eco.odb
write_def $build/power_eco.def
write_verilog $build/power_eco.v
set markers_after [router_markers power_eco_after $build/power_eco.odb]

extract_corners power_eco_after
report_clock_arrivals power_eco
report_hold_buffers power_eco
report_stage_timing power_eco
if {$markers_after > $markers_before} {
  utl::error FLW 101 "the router's checker finds $markers_after markers after the ECO, against $markers_before before"
}
