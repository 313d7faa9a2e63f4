# Top edits after the first global placement, ahead of the chains
# (flow/lib/global_place.tcl)

set dbu [$block getDbUnitsPerMicron]

# Port buffers of the scan inputs
# buffer_ports skips an input without a load, and the scan inputs get theirs
# only when the chains are stitched, so each met its first flop directly
# (scan_in[16], run 30). Each gets a buffer at its pin now, and the
# stitching starts the chain from the buffer's output.
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [llength [[$bterm getNet] getITerms]]} continue
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ label
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] port_buffer_$label]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], round(2.0 * $dbu))}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm X] connect [odb::dbNet_create $block port_buffer_${label}_net]
  incr buffered
}
utl::info FLW 101 "$buffered scan inputs buffered at their pins"

# Soft-bit FIFO beside the sb_ pins
# The FIFO's cells, and the logic that feeds only them, are packed into a box
# against the east edge as dense as the placement, keeping their order. The
# other cells of the stretch that the FIFO spanned keep theirs and close up
# west of the box. Fences are no use here, since the placer counts the
# partitions into each fence's blocked area and diverges (GPL-0304), and so
# did a second placement around boxes held in place (GPL-0305).

proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# The seeds and every cell whose outputs load only cells of the group
proc group_cone {seeds} {
  set members [dict create]
  foreach inst $seeds { dict set members $inst 1 }
  set queue $seeds
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "NULL"} continue
      set candidate [$driver getInst]
      if {[dict exists $members $candidate] || [[$candidate getMaster] isBlock] \
        || [is_register $candidate]} continue
      set inside 1
      foreach output [$candidate getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]]} { set inside 0; break }
        foreach load [$net getITerms] {
          if {$load ne $output && ![dict exists $members [$load getInst]]} { set inside 0; break }
        }
        if {!$inside} break
      }
      if {$inside} {
        dict set members $candidate 1
        lappend queue $candidate
      }
    }
  }
  return [dict keys $members]
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  return [expr {$area / double($::dbu) / $::dbu}]
}

# The FIFO's registers, the sb_ output registers (named after the ports)
# and the port buffers between them and the pins
set seeds {}
foreach inst [$block getInsts] {
  if {[string match u_fifo.* [$inst getName]]} { lappend seeds $inst }
}
foreach bterm [$block getBTerms] {
  if {![string match sb_* [$bterm getName]]} continue
  set net [$bterm getNet]
  for {set depth 0} {$depth < 2} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    lappend seeds [$driver getInst]
    if {[is_register [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
# Ordered by name: the packing keeps the cone's order where two cells tie,
# and handles sort by address, which changes from run to run (two builds
# of one commit placed 390 FIFO cells differently)
set seeds [lmap name [lsort -unique [lmap inst $seeds { $inst getName }]] { $block findInst $name }]
set fifo [group_cone $seeds]

# The timing-driven placement keeps the buffers of its trial repair, and
# those meet the fanout limit with chains (below). Inside the FIFO they go,
# the port buffers apart.
proc at_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} { return 1 }
  }
  return 0
}
set chained {}
foreach inst $fifo {
  if {$inst ni $seeds && [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![at_port $inst]} {
    lappend chained [$inst getName]
  }
}
if {[llength $chained]} { remove_buffers {*}$chained }
set fifo [group_cone $seeds]
utl::info FLW 106 "[llength $chained] buffers of the first placement removed from the FIFO"
set members [dict create]
foreach inst $fifo { dict set members $inst 1 }

# The box, and the stretch from the FIFO's 10th percentile in x, or twice
# the box, to the east edge
set top [expr {$band_height - $partition_halo}]
set box_x2 [expr {$die_width - 2.0}]
set box_x1 [expr {$box_x2 - ceil([cell_area $fifo] / $place_density / $top)}]
set xs [lsort -integer [lmap inst $fifo { lindex [$inst getLocation] 0 }]]
set x1 [expr {min([lindex $xs [expr {[llength $xs] / 10}]] / double($dbu), \
  $die_width - 2 * ($die_width - $box_x1))}]

set scale [expr {($box_x1 - $x1) / ($die_width - $x1)}]
foreach inst [$block getInsts] {
  if {[dict exists $members $inst] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$x < $x1 * $dbu} continue
  $inst setLocation [expr {round(($x1 + ($x / double($dbu) - $x1) * $scale) * $dbu)}] $y
}

# Cells keep their order in x and in y, spread evenly over the box.
set count [llength $fifo]
set rank_x [dict create]
set rank 0
foreach entry [lsort -integer -index 1 [lmap inst $fifo { list $inst [lindex [$inst getLocation] 0] }]] {
  dict set rank_x [lindex $entry 0] [incr rank]
}
set rank 0
foreach entry [lsort -integer -index 1 [lmap inst $fifo { list $inst [lindex [$inst getLocation] 1] }]] {
  set inst [lindex $entry 0]
  incr rank
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$box_x1 + ($box_x2 - $box_x1 - $width) * ([dict get $rank_x $inst] - 0.5) / $count}]
  set y [expr {($top - $height) * ($rank - 0.5) / $count}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
utl::info FLW 102 [format "FIFO: %d cells, %.0f um2, packed at x %.0f to %.0f um, others from %.0f um closed up" \
  $count [cell_area $fifo] $box_x1 $box_x2 $x1]

# Fanout trees in the FIFO
# Repair meets the kit's fanout limit of 8 with a chain of buffers: the
# FIFO's load enable, late from sb_ready, passed four buf_1 in series on
# its way to the sb_data registers (1.3 ns, run 33). A FIFO net with more
# than 8 loads gets a buf_4 for each group of up to 8 neighbouring loads,
# and its driver a tree of them.
source flow/lib/fanout.tcl

set tree_buffers 0
set trees 0
foreach inst $fifo {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 9} continue
    incr tree_buffers [fanout_tree $net fifo_fanout_$trees]
    incr trees
  }
}
utl::info FLW 105 "$trees FIFO nets over the fanout limit, $tree_buffers buffers in their trees"

# A clock gate for each cluster of its registers
# The decision's post gate clocks its operand registers and its result
# registers, and the placer puts the results beside their loads, the FIFO
# and band 3, over 1.3 mm from the others (run 33: 323 ps of clock slew at
# typical on those leaves). Packing the whole decision into a box instead
# crowded global route around it (3,123 overflows with the box at the east
# end), since its comparators need more wire than the band's average cell.
# A gate whose registers fall into groups more than 250 um apart in x gets
# a copy for each further group, at that group's middle. The tree builder
# later moves each gate to the middle of its registers, and the clock stage
# repairs the enables (flow/rake_top/clock.tcl).
set cluster_gap 250.0
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match *lgcp* [[$gate getMaster] getName]]} continue
  set output [$gate findITerm GCLK]
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} { lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]] }
  }
  set clusters {}
  set cluster {}
  set last ""
  foreach sink [lsort -integer -index 1 $sinks] {
    set x [lindex $sink 1]
    if {$last ne "" && $x - $last > $cluster_gap * $dbu} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $sink
    set last $x
  }
  lappend clusters $cluster
  if {[llength $clusters] < 2} continue

  # The largest cluster keeps the gate.
  set clusters [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $clusters]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[[$output getNet] getName]_$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $cluster {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $net
      incr x $sink_x
      incr y $sink_y
    }
    $copy setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $copy setPlacementStatus PLACED
    utl::info FLW 103 [format "%s: %d of its %d registers moved to %s" [$gate getName] \
      [llength $cluster] [llength $sinks] [$copy getName]]
    incr gate_copies
  }
}
utl::info FLW 104 "$gate_copies clock gates copied"
