# Scan insertion: flop replacement at the floorplan, chains stitched by location

proc is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

# The top port that a clock pin's net comes from, through clock gates and
# buffers, or "" when there is none
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc flop_clock_root {inst} {
  return [clock_root [[$inst findITerm CLK] getNet]]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 20 "no port $name" }
  return [$bterm getNet]
}

proc insert_scan_flops {} {
  # Flops on a clock without chains stay plain.
  set plain {}
  foreach inst [$::block getInsts] {
    if {[is_flop $inst] && [flop_clock_root $inst] ni $::scan_clocks} {
      lappend plain $inst
      $inst setDoNotTouch 1
    }
  }
  set_dft_config -max_chains $::scan_chains -clock_mixing no_mix
  scan_replace
  foreach inst $plain { $inst setDoNotTouch 0 }

  set enable [port_net scan_en]
  set count 0
  foreach inst [$::block getInsts] {
    if {![is_scan_flop $inst]} continue
    [$inst findITerm SCE] connect $enable
    incr count
  }
  utl::info FLW 21 "$count scan flops, [llength $plain] flops left plain on other clocks"
}

# Stitching

proc port_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: bands of the given width in um, alternate bands reversed
proc serpentine {units band vertical} {
  set band [expr {$band * [$::block getDbUnitsPerMicron]}]
  set keyed {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    if {$vertical} { lassign [list $y $x] x y }
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Serpentine order inside each clock branch, branches one after the other,
# so a chain changes branch as seldom as possible
proc branch_order {units band vertical} {
  set branches [dict create]
  foreach unit $units {
    dict lappend branches [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set keyed {}
  dict for {net members} $branches {
    set x 0
    set y 0
    foreach unit $members {
      lassign [centre [lindex $unit 0]] ux uy
      set x [expr {$x + $ux}]
      set y [expr {$y + $uy}]
    }
    set count [llength $members]
    lappend keyed [list [expr {$vertical ? $x / $count : $y / $count}] $members]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend ordered {*}[serpentine [lindex $item 1] $band $vertical]
  }
  return $ordered
}

# Flops that must stay next to each other: a flop whose output feeds only the
# data pin of the next one (a synchronizer's first stage) is followed by it,
# so no chain ends on it and its output feeds nothing but the next stage.
proc scan_units {flops} {
  set member [dict create]
  foreach inst $flops { dict set member [$inst getName] $inst }
  set next [dict create]
  set has_previous [dict create]
  foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set other [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $member [$other getName]]} continue
    if {$other eq $inst} continue
    if {[[$other findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} continue
    dict set next [$inst getName] $other
    dict set has_previous [$other getName] 1
  }
  set units {}
  set used [dict create]
  foreach inst $flops {
    if {[dict exists $has_previous [$inst getName]]} continue
    set unit [list $inst]
    dict set used [$inst getName] 1
    while {[dict exists $next [[lindex $unit end] getName]]} {
      set following [dict get $next [[lindex $unit end] getName]]
      if {[dict exists $used [$following getName]]} break
      lappend unit $following
      dict set used [$following getName] 1
    }
    lappend units $unit
  }
  # Rings of such flops have no start; each is cut once.
  foreach inst $flops {
    if {[dict exists $used [$inst getName]]} continue
    set unit [list $inst]
    dict set used [$inst getName] 1
    while {[dict exists $next [[lindex $unit end] getName]]} {
      set following [dict get $next [[lindex $unit end] getName]]
      if {[dict exists $used [$following getName]]} break
      lappend unit $following
      dict set used [$following getName] 1
    }
    lappend units $unit
  }
  return $units
}

proc unit_size {units} {
  set size 0
  foreach unit $units { incr size [llength $unit] }
  return $size
}

# Cuts an ordered list of units into pieces of nearly equal flop counts.
proc split_units {units pieces} {
  set total [unit_size $units]
  set result {}
  set piece {}
  set done 0
  foreach unit $units {
    lappend piece $unit
    incr done [llength $unit]
    if {[llength $result] < $pieces - 1 && $done >= $total * ([llength $result] + 1) / $pieces} {
      lappend result $piece
      set piece {}
    }
  }
  lappend result $piece
  while {[llength $result] < $pieces} { lappend result {} }
  return $result
}

set scan_cell_count 0

proc new_instance {master name near} {
  incr ::scan_cell_count
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  lassign $near x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

# A latch that holds the previous stage's data through the high phase of its
# clock, so a stage on a later clock branch can't take it in the same edge.
proc lockup_latch {data_net clock_net near} {
  set number $::scan_cell_count
  set latch [new_instance sg13g2_dllrq_1 scan_lockup_$number $near]
  set tie [new_instance sg13g2_tiehi scan_lockup_tie_$number $near]
  set high [new_net scan_lockup_high_$number]
  set output [new_net scan_lockup_q_$number]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect $output
  return [list $latch $output]
}

# The net that a scan input port drives, past its port buffer
proc scan_source_net {port} {
  set net [port_net $port]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[output_iterm $inst] getNet]
    }
  }
  return $net
}

# Drops a constant driver from a net, with the tie cell if it drives nothing else.
proc drop_tie {net} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      $iterm disconnect
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Makes a scan output port show the given net, through its port buffer if it has one.
proc drive_scan_port {port net} {
  set port_side [port_net $port]
  set driver [net_driver $port_side]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    drop_tie $old
    return
  }
  if {$driver ne "NULL"} {
    $driver disconnect
    set inst [$driver getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  set buffer [new_instance sg13g2_buf_2 scan_out_buffer_$::scan_cell_count [centre [[lindex [$net getITerms] 0] getInst]]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_side
}

# Links an ordered list of units behind a source net. Returns the net of the
# last stage, the number of lockups and the clock nets used.
proc link_chain {source units clocks_var lockups_var elements_var} {
  upvar $clocks_var clocks $lockups_var lockups $elements_var elements
  set net $source
  set previous_clock ""
  foreach unit $units {
    foreach inst $unit {
      set clock [[$inst findITerm CLK] getNet]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        lassign [lockup_latch $net $previous_clock [centre $inst]] latch net
        lappend elements "[$latch getName] lockup"
        incr lockups
      }
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
      set previous_clock $clock
      if {[$clock getName] ni $clocks} { lappend clocks [$clock getName] }
      lappend elements "[$inst getName] [$clock getName]"
    }
  }
  return [list $net $previous_clock]
}

proc chain_flops {} {
  set flops {}
  foreach inst [$::block getInsts] {
    if {[is_scan_flop $inst] && [flop_clock_root $inst] in $::scan_clocks} {
      lappend flops $inst
    }
  }
  return $flops
}

proc write_chain {handle index from to clocks lockups elements} {
  set flops [expr {[llength $elements] - $lockups}]
  puts $handle "chain $index $from $to flops $flops lockups $lockups clock_nets [llength $clocks]"
  foreach element $elements { puts $handle "  $element" }
}

# Chains of a partition: its flops in serpentine order, cut into equal pieces,
# with a lockup wherever the clock branch changes and one at each end, since
# the next stage sits on the top's tree.
proc stitch_partition_chains {} {
  set units [branch_order [scan_units [chain_flops]] 40 0]
  set pieces [split_units $units $::scan_chains]
  set handle [open $::build/scan_chains.txt w]
  for {set index 0} {$index < $::scan_chains} {incr index} {
    set clocks {}
    set lockups 0
    set elements {}
    lassign [link_chain [scan_source_net scan_in\[$index\]] [lindex $pieces $index] \
      clocks lockups elements] net clock
    # The last latch stands by the output pin, so that it drives a short wire.
    lassign [lockup_latch $net $clock [port_location scan_out\[$index\]]] latch net
    lappend elements "[$latch getName] lockup"
    incr lockups
    drive_scan_port scan_out\[$index\] $net
    write_chain $handle $index scan_in\[$index\] scan_out\[$index\] $clocks $lockups $elements
  }
  close $handle
}

# Top chain 4i+n: scan_in, a band flop next to partition i, its chain n, a
# second band flop, a share of the top's clk flops and scan_out. The pclk
# flops follow on a chain of their own.
proc stitch_top_chains {} {
  set partitions {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} { lappend partitions $inst }
  }
  set partitions [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $partitions]
  set chains_each $::partition_chains

  set core_flops {}
  set own_chain_flops [dict create]
  foreach inst [chain_flops] {
    set clock [flop_clock_root $inst]
    if {$clock in $::own_chain_clocks} {
      dict lappend own_chain_flops $clock $inst
    } else {
      lappend core_flops $inst
    }
  }

  set units [scan_units $core_flops]
  set singles [dict create]
  foreach unit $units {
    if {[llength $unit] == 1} { dict set singles [[lindex $unit 0] getName] $unit }
  }

  # Band flops nearest each partition pin
  set ends [dict create]
  foreach partition $partitions {
    for {set n 0} {$n < $chains_each} {incr n} {
      foreach {pin role} [list scan_in\[$n\] head scan_out\[$n\] tail] {
        set iterm [$partition findITerm $pin]
        set pin_box [$iterm getBBox]
        set best ""
        set best_distance 0
        dict for {name unit} $singles {
          lassign [centre [lindex $unit 0]] x y
          set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
          if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
          }
        }
        dict set ends [$partition getName],$n,$role [dict get $singles $best]
        dict unset singles $best
      }
    }
  }
  set rest {}
  foreach unit $units {
    set name [[lindex $unit 0] getName]
    if {[llength $unit] > 1 || [dict exists $singles $name]} { lappend rest $unit }
  }
  set pieces [split_units [branch_order $rest 60 1] [expr {[llength $partitions] * $chains_each}]]

  set handle [open $::build/scan_chains.txt w]
  set index 0
  foreach partition $partitions {
    for {set n 0} {$n < $chains_each} {incr n} {
      set clocks {}
      set lockups 0
      set elements {}
      set head [dict get $ends [$partition getName],$n,head]
      set tail [dict get $ends [$partition getName],$n,tail]
      lassign [link_chain [scan_source_net scan_in\[$index\]] [list $head] \
        clocks lockups elements] net clock
      lassign [lockup_latch $net $clock [centre [lindex $head 0]]] latch net
      lappend elements "[$latch getName] lockup"
      incr lockups

      set input [$partition findITerm scan_in\[$n\]]
      set old [$input getNet]
      $input disconnect
      drop_tie $old
      $input connect $net
      lappend elements "[$partition getName] scan_in\[$n\] scan_out\[$n\]"

      set output [$partition findITerm scan_out\[$n\]]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [new_net [$partition getName]_scan_out_$n]
        $output connect $net
      }
      lassign [link_chain $net [concat [list $tail] [lindex $pieces $index]] \
        clocks lockups elements] net clock
      drive_scan_port scan_out\[$index\] $net
      write_chain $handle $index scan_in\[$index\] scan_out\[$index\] $clocks $lockups $elements
      incr index
    }
  }

  # Clocks that no chain may mix with the core's get a chain each.
  foreach clock $::own_chain_clocks {
    set clocks {}
    set lockups 0
    set elements {}
    set units [branch_order [scan_units [dict get $own_chain_flops $clock]] 60 1]
    lassign [link_chain [scan_source_net scan_in\[$index\]] $units \
      clocks lockups elements] net last_clock
    drive_scan_port scan_out\[$index\] $net
    write_chain $handle $index scan_in\[$index\] scan_out\[$index\] $clocks $lockups $elements
    incr index
  }
  close $handle
}
