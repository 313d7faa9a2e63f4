# Antenna diodes at the edges of hardened blocks and of the level
#
# check_antennas does not see every wire and gate of a net that crosses an
# edge: the partition's abstract carries no antenna values, an SRAM's view
# leaves out its own wire (up to 41% of the kit's ratio), and the level's
# input ports join wire outside the level. The GDS can then break the kit's
# ratio where check_antennas passes. A driver or a diode protects a gate
# only from the metal layer that joins it, and the router may join a far
# diode on a high layer alone, so the diodes stand beside the gates:
#   - beside each input pin of a hardened block or SRAM on a signal net,
#     outside the block, edge_offset um off the edge that the pin lies on;
#   - beside each gate that a hardened block's output drives (not an SRAM's:
#     its output pins join its drivers on Metal2);
#   - beside each gate that an input port of the level drives.
# Clock, supply and tie nets are left out. A pin or gate that already has a
# diode of its net within diode_radius um keeps it, so every stage that adds
# cells on such nets (the ECO rounds) calls this again.
#
# Where the rows beside a place are full, the legaliser sets its diode far
# off: at the top of run 170, 69 diodes of partition inputs stood over
# 50 um from their pins. The diodes of the global route stage's first call
# stay wherever they stand, since its repairs then see their load. A diode
# put in after the repairs joins its net by a branch that no repair sees:
# in run 170 such branches broke sign-off's slew limit at 50 pins (up to
# 5.7 ns) and the antenna ratio of one net. So a diode of a later call that
# the legaliser sets more than diode_radius um from its place is taken out
# again, and its place keeps no diode of its own (far_edge_diodes,
# remove_edge_diodes).
#
# A level takes them where its setup sets edge_diodes to 1. The top does.
# The partition keeps its layout of release 1.3: with these diodes (run
# 169) its first ECO round ended 1 to 39 ps worse than its route, which
# its ECO guard refuses. The top's strict antenna check (make
# antenna-rake_top) reads the partitions' and SRAMs' own metal and gates
# in the top's GDS, and judges what the partition has.
if {![info exists edge_diodes]} { set edge_diodes 0 }
set edge_diode_master sg13g2_antennanp
set edge_offset 8
set diode_radius 15
set edge_diode_wanted [dict create]

proc edge_diode_net_wanted {net} {
  if {$net eq "NULL" || [$net isSpecial]} { return 0 }
  if {[$net getSigType] in {POWER GROUND CLOCK}} { return 0 }
  if {[dict exists $::edge_diode_clock_nets [$net getName]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"
        && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc edge_diode_near {net x y} {
  set limit [expr {round($::diode_radius * $::dbu)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::edge_diode_master} continue
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $limit} { return 1 }
  }
  return 0
}

# The gates that a net drives, other than blocks and diodes, as places
proc edge_diode_loads {net kind} {
  set places {}
  foreach load [$net getITerms] {
    set cell [$load getInst]
    if {[[$load getMTerm] getIoType] ne "INPUT" || [[$cell getMaster] isBlock]
        || [[$cell getMaster] getName] eq $::edge_diode_master} continue
    lassign [$cell getLocation] x y
    lappend places [list $net $x $y $kind]
  }
  return $places
}

# Every place that wants a diode, as {net x y kind}
proc edge_diode_places {} {
  # Nets of the clocks' source ports and pins, which the tree's own cells
  # drive from there on
  set ::edge_diode_clock_nets [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set object [$::block findBTerm $name]
      if {$object eq "NULL"} { set object [$::block findITerm $name] }
      if {$object ne "NULL" && [$object getNet] ne "NULL"} {
        dict set ::edge_diode_clock_nets [[$object getNet] getName] 1
      }
    }
  }
  set offset [expr {round($::edge_offset * $::dbu)}]
  set wanted {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set edge [$inst getBBox]
    set partition [expr {[[$inst getMaster] getName] eq [expr {[info exists ::partition_master] ? $::partition_master : ""}]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![edge_diode_net_wanted $net]} continue
      set type [[$iterm getMTerm] getIoType]
      if {$type eq "INPUT"} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # Off the nearest edge of the block, outwards
        set gaps [list [expr {$y - [$edge yMin]}] south [expr {[$edge yMax] - $y}] north \
          [expr {$x - [$edge xMin]}] west [expr {[$edge xMax] - $x}] east]
        set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
        switch $side {
          south { set y [expr {[$edge yMin] - $offset}] }
          north { set y [expr {[$edge yMax] + $offset}] }
          west { set x [expr {[$edge xMin] - $offset}] }
          east { set x [expr {[$edge xMax] + $offset}] }
        }
        lappend wanted [list $net $x $y block_input]
      } elseif {$type eq "OUTPUT" && $partition} {
        lappend wanted {*}[edge_diode_loads $net block_output]
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {![edge_diode_net_wanted $net]} continue
    lappend wanted {*}[edge_diode_loads $net port_input]
  }
  return $wanted
}

# Adds the diodes that are missing, names them edge_diode_TAG_N, and returns
# how many it added. The caller legalises them and connects their supplies.
proc add_edge_diodes {tag} {
  set master [[ord::get_db] findMaster $::edge_diode_master]
  set counts [dict create block_input 0 block_output 0 port_input 0]
  set wanted [edge_diode_places]
  set added 0
  foreach item $wanted {
    lassign $item net x y kind
    if {[edge_diode_near $net $x $y]} continue
    set inst [odb::dbInst_create $::block $master edge_diode_${tag}_$added]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    dict set ::edge_diode_wanted [$inst getName] [list $x $y]
    dict incr counts $kind
    incr added
  }
  utl::info FLW 90 "edge diodes ($tag): $added added, [dict get $counts block_input] at block inputs, [dict get $counts block_output] at gates that a block drives, [dict get $counts port_input] at gates that an input port drives, of [llength $wanted] places"
  return $added
}

# After the legaliser: the names of the diodes that add_edge_diodes put in
# and that now stand more than diode_radius um from their places
proc far_edge_diodes {} {
  set limit [expr {round($::diode_radius * $::dbu)}]
  set far {}
  dict for {name place} $::edge_diode_wanted {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $place x y
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > $limit} { lappend far $name }
  }
  return $far
}

# Takes out the named diodes, and forgets every place of add_edge_diodes
proc remove_edge_diodes {names tag} {
  foreach name $names {
    set inst [$::block findInst $name]
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
  }
  utl::info FLW 91 "edge diodes ($tag): [llength $names] taken out again, set more than $::diode_radius um from their places"
  set ::edge_diode_wanted [dict create]
}

# Legalises and then takes out the far diodes (the global route stage)
proc place_edge_diodes {tag} {
  detailed_placement
  remove_edge_diodes [far_edge_diodes] $tag
}

# Distance from each place to the nearest diode of its net, in bins, by kind
proc report_edge_diodes {file} {
  set bins {2 5 10 20 50}
  set counts [dict create]
  set far {}
  foreach item [edge_diode_places] {
    lassign $item net x y kind
    set nearest ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne $::edge_diode_master} continue
      lassign [$inst getLocation] dx dy
      set d [expr {(abs($dx - $x) + abs($dy - $y)) / double($::dbu)}]
      if {$nearest eq "" || $d < $nearest} { set nearest $d }
    }
    set bin none
    if {$nearest ne ""} {
      set bin ">50"
      foreach limit $bins { if {$nearest < $limit} { set bin "<$limit"; break } }
    }
    dict incr counts "$kind $bin"
    if {$bin in {none >50 <50}} { lappend far [list $kind [$net getName] $nearest] }
  }
  set out [open $file w]
  puts $out "# nearest diode of the net to each place that wants one (flow/lib/diodes.tcl), um"
  foreach key [lsort [dict keys $counts]] { puts $out "$key [dict get $counts $key]" }
  foreach item $far { puts $out "far: $item" }
  close $out
}
