# Antenna diodes held beside the input pins of hardened blocks
#
# A hardened block's abstract carries no antenna values, so check_antennas
# and repair_antennas do not see the gate behind its input pin, and the
# level's wire on that net can break the kit's ratio in the GDS while both
# pass. A diode protects the gate only from the metal layer that joins it,
# so the diode has to stand beside the pin, where the router joins it low.
#
# The global placement stage (place_pin_diodes) sets a sg13g2_antennanp
# FIRM in the nearest row outside the block's halo, across from each input
# pin that faces a row (south or north edge), before the placer runs, so
# that the rows by the pins cannot fill up first. Each diode carries the pin
# that it serves (property pin_diode_pin, "INSTANCE/PIN").
#
# The diodes join their pins' nets only from the global route stage on
# (connect_pin_diodes). A repair that buffers such a net moves the pin onto
# a net of its own and leaves the diode on the other side, so every stage
# that repairs calls connect_pin_diodes again after its repairs: the diode
# stays where it stands and joins the net that now reaches its pin. A routed
# net that loses or gains a diode loses its wires, and the stage routes it
# again. A pin whose net is a clock or a tie cell's, or that has no net,
# gives up its diode.
#
# A level takes them where its setup lists the masters in pin_diode_blocks.
# Pins tied to a constant before global placement get none, unless the
# level sets pin_diode_tied to 1.
set pin_diode_master sg13g2_antennanp

proc pin_diode_net_excluded {net} {
  if {$net eq "NULL" || [$net isSpecial]} { return 1 }
  if {[$net getSigType] in {POWER GROUND CLOCK}} { return 1 }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"
        && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Nets of the clocks' source ports and pins (before the tree, their nets
# reach the blocks' clock pins directly)
proc pin_diode_clock_nets {} {
  set nets [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set object [$::block findBTerm $name]
      if {$object eq "NULL"} { set object [$::block findITerm $name] }
      if {$object ne "NULL" && [$object getNet] ne "NULL"} {
        dict set nets [[$object getNet] getName] 1
      }
    }
  }
  return $nets
}

# Rows on the given side of a box, nearest first: {row yMin} pairs
proc pin_diode_rows {side edge} {
  set found {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$side eq "south" && [$box yMax] <= $edge} {
      lappend found [list $row [$box yMin] [expr {$edge - [$box yMax]}]]
    } elseif {$side eq "north" && [$box yMin] >= $edge} {
      lappend found [list $row [$box yMin] [expr {[$box yMin] - $edge}]]
    }
  }
  return [lsort -integer -index 2 $found]
}

# Whether the box is free of hard blockages, other blocks' halos, fixed
# cells and the diodes already set. Diodes keep the level's placement
# padding (place_padding sites on each side) between each other, as the
# legaliser's check asks of every pair of cells.
proc pin_diode_free {x1 y1 x2 y2 pad} {
  foreach box $::pin_diode_taken {
    lassign $box bx1 by1 bx2 by2 padded
    if {$padded} {
      set bx1 [expr {$bx1 - $pad}]
      set bx2 [expr {$bx2 + $pad}]
      set left [expr {$x1 - $pad}]
      set right [expr {$x2 + $pad}]
    } else {
      set left $x1
      set right $x2
    }
    if {$left < $bx2 && $bx1 < $right && $y1 < $by2 && $by1 < $y2} { return 0 }
  }
  return 1
}

# Sets the diodes (global placement stage, after the tie cells and the held
# read buffers, before the placer) and returns how many it set
proc place_pin_diodes {} {
  if {![info exists ::pin_diode_blocks] || ![llength $::pin_diode_blocks]} { return 0 }
  if {![info exists ::pin_diode_tied]} { set ::pin_diode_tied 0 }
  set master [[ord::get_db] findMaster $::pin_diode_master]
  set width [$master getWidth]
  set height [$master getHeight]
  set clock_nets [pin_diode_clock_nets]

  set ::pin_diode_taken {}
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend ::pin_diode_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
  }
  foreach inst [$::block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::pin_diode_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
  }

  set placed 0
  set skipped 0
  set pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::pin_diode_blocks} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      # Clock pins are left out, and pins tied to a constant unless the
      # level says that tie cells stand in for a later net there
      # (pin_diode_tied).
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$net getSigType] eq "CLOCK"
          || [dict exists $clock_nets [$net getName]])} continue
      if {!$::pin_diode_tied && $net ne "NULL" && [pin_diode_net_excluded $net]} continue
      lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $inst $iterm]
    }
  }
  # In name order, so that the diodes take their rows in the same order in
  # every run
  foreach entry [lsort -dictionary -index 0 $pins] {
    lassign $entry name inst iterm
    set edge [$inst getBBox]
    set halo [$inst getHalo]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y - [$edge yMin] <= [$edge yMax] - $y} {
      set side south
      set limit [expr {[$edge yMin] - ($halo eq "NULL" ? 0 : [$halo yMin])}]
    } else {
      set side north
      set limit [expr {[$edge yMax] + ($halo eq "NULL" ? 0 : [$halo yMax])}]
    }
    set done 0
    foreach candidate [pin_diode_rows $side $limit] {
      lassign $candidate row row_y
      set site [[$row getSite] getWidth]
      set row_box [$row getBBox]
      set origin [$row_box xMin]
      set centre [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
      set pad [expr {([info exists ::place_padding] ? $::place_padding : 0) * $site}]
      foreach step {0 1 -1 2 -2 3 -3} {
        set x1 [expr {$centre + $step * $site}]
        set x2 [expr {$x1 + $width}]
        if {$x1 < $origin || $x2 > [$row_box xMax]} continue
        if {![pin_diode_free $x1 $row_y $x2 [expr {$row_y + $height}] $pad]} continue
        set diode [odb::dbInst_create $::block $master pin_diode_$placed]
        $diode setOrient [$row getOrient]
        $diode setLocation $x1 $row_y
        $diode setPlacementStatus FIRM
        odb::dbStringProperty_create $diode pin_diode_pin $name
        lappend ::pin_diode_taken [list $x1 $row_y $x2 [expr {$row_y + $height}] 1]
        incr placed
        set done 1
        break
      }
      if {$done} break
    }
    if {!$done} { incr skipped }
  }
  utl::info FLW 170 "pin diodes: $placed set beside block input pins, $skipped pins without room"
  if {$skipped} { utl::error FLW 171 "$skipped block input pins found no row to set a diode in" }
  return $placed
}

# The diodes and the pins that they serve, as {diode iterm} pairs
proc pin_diode_pairs {} {
  set pairs {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::pin_diode_master} continue
    set property [odb::dbStringProperty_find $inst pin_diode_pin]
    if {$property eq "NULL"} continue
    set name [$property getValue]
    set slash [string first / $name]
    set block_inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$block_inst eq "NULL"} { utl::error FLW 172 "[$inst getName]: no instance for $name" }
    set iterm [$block_inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { utl::error FLW 173 "[$inst getName]: no pin $name" }
    lappend pairs $inst $iterm
  }
  return $pairs
}

# Joins each diode to the net that now reaches its pin, and takes out the
# diodes of pins that need none. Routed nets that lose or gain a diode lose
# their wires. Returns the number of diodes that changed net.
proc connect_pin_diodes {tag} {
  set moved 0
  set removed 0
  set kept 0
  set unrouted 0
  foreach {diode iterm} [pin_diode_pairs] {
    set net [$iterm getNet]
    set pin [$diode findITerm A]
    set old [$pin getNet]
    if {[pin_diode_net_excluded $net]} {
      if {$old ne "NULL"} {
        $pin disconnect
        incr unrouted [pin_diode_unroute $old]
      }
      odb::dbInst_destroy $diode
      incr removed
      continue
    }
    if {$old eq $net} { incr kept; continue }
    if {$old ne "NULL"} {
      $pin disconnect
      incr unrouted [pin_diode_unroute $old]
    }
    $pin connect $net
    incr unrouted [pin_diode_unroute $net]
    incr moved
  }
  utl::info FLW 174 "pin diodes ($tag): $moved joined to their pins' nets, $kept already there, $removed taken out (clock, tie or no net), $unrouted routed nets unrouted"
  return $moved
}

proc pin_diode_unroute {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  odb::dbWire_destroy $wire
  return 1
}

# Each diode's distance from its pin and whether it is on the pin's net
proc report_pin_diodes {file} {
  set out [open $file w]
  puts $out "# diodes beside block input pins (flow/lib/pin_diodes.tcl): pin, diode, distance from the pin's centre in um, on the pin's net"
  set count 0
  set off 0
  set farthest 0
  foreach {diode iterm} [pin_diode_pairs] {
    set box [$iterm getBBox]
    set dbox [$diode getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - ([$dbox xMin] + [$dbox xMax]) / 2) \
      + abs(([$box yMin] + [$box yMax]) / 2 - ([$dbox yMin] + [$dbox yMax]) / 2)) / double($::dbu)}]
    set same [expr {[[$diode findITerm A] getNet] eq [$iterm getNet]}]
    if {!$same} { incr off }
    if {$distance > $farthest} { set farthest $distance }
    incr count
    puts $out [format "%s %s %.2f %s" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [$diode getName] $distance [expr {$same ? "yes" : "no"}]]
  }
  puts $out [format "# %d diodes, %d off their pin's net, farthest %.2f um" $count $off $farthest]
  close $out
  utl::info FLW 175 [format "pin diodes: %d, %d off their pin's net, farthest %.2f um from its pin" $count $off $farthest]
  return $off
}
