# Holds a placed database and the flow's settings to the floorplan and scan
# targets. openroad -exit scripts/check_floorplan.tcl with LEVEL and DATABASE;
# LEGAL=1 also checks that no cell sits in a keep-out.

set level $::env(LEVEL)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set build [file dirname $::env(DATABASE)]
source flow/$level/setup.tcl

# Targets, from the architecture's floorplan, memories and scan plan
# The stack runs south to north, flush with the west edge. A pair of SRAMs
# back to back stands the given gap apart, and the last one is flush with
# the north edge. The band heights between them follow the logic.
set sram_targets {
  user_state RM_IHPSG13_1P_256x64_c2_bm_bist  R0 {}
  walsh_a    RM_IHPSG13_2P_256x32_c2_bm_bist  MX user_state
  walsh_b    RM_IHPSG13_2P_256x32_c2_bm_bist  R0 {}
  bank_even  RM_IHPSG13_1P_512x64_c2_bm_bist  MX walsh_b
  bank_odd   RM_IHPSG13_1P_512x64_c2_bm_bist  R0 {}
}
set back_to_back_gap 5.00
set minimum_keep_out 2.0
set utilization_target 53.0
set utilization_tolerance 3.0
set max_channel 40.0
set target [dict create \
  rake_finger [dict create top_layer Metal5 chains 4 pin_layers {Metal2 Metal4} supply_layer TopMetal1] \
  rake_top [dict create top_layer TopMetal1 chains 17 supply_layer TopMetal2]]

# Every chain runs on clk, but for the top's last, which holds the pclk flops alone.
proc chain_clock {index} {
  if {$::level eq "rake_top" && $index == 16} { return pclk }
  return clk
}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}
proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Macros: inside the die, on the manufacturing grid, apart from each other
set grid [expr {round([$tech getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# A hard blockage that covers the macro and the minimum keep-out around it
proc has_keep_out {inst} {
  set box [$inst getBBox]
  set margin [expr {round($::minimum_keep_out * $::dbu)}]
  set x1 [expr {max([$::die xMin], [$box xMin] - $margin)}]
  set y1 [expr {max([$::die yMin], [$box yMin] - $margin)}]
  set x2 [expr {min([$::die xMax], [$box xMax] + $margin)}]
  set y2 [expr {min([$::die yMax], [$box yMax] + $margin)}]
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      return [list $x1 $y1 $x2 $y2]
    }
  }
  return {}
}

proc check_keep_out {inst} {
  set region [has_keep_out $inst]
  if {![llength $region]} {
    fail "[$inst getName] has no keep-out of $::minimum_keep_out um"
    return
  }
  pass "[$inst getName] keep-out"
  if {![info exists ::env(LEGAL)]} return
  lassign $region x1 y1 x2 y2
  set inside 0
  foreach cell [$::block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set box [$cell getBBox]
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      incr inside
    }
  }
  if {$inside} { fail "$inside cells in the keep-out of [$inst getName]" }
}

# Which edge a pin lies on
proc pin_edges {bterm} {
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] <= [$::die yMin]} {
        lappend edges [list south $layer [$box xMin] [$box yMin]]
      } elseif {[$box yMax] >= [$::die yMax]} {
        lappend edges [list north $layer [$box xMin] [$box yMin]]
      } elseif {[$box xMin] <= [$::die xMin]} {
        lappend edges [list west $layer [$box xMin] [$box yMin]]
      } elseif {[$box xMax] >= [$::die xMax]} {
        lappend edges [list east $layer [$box xMin] [$box yMin]]
      } else {
        lappend edges [list inside $layer [$box xMin] [$box yMin]]
      }
    }
  }
  return $edges
}

proc signal_bterms {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend found $bterm
  }
  return $found
}

# Scan chains, traced through the netlist

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# The chain's next element on a net, through repair and hold buffers: a scan flop's
# SCD, a lockup latch, a partition's scan input, or a scan output port
proc chain_step {net {depth 0}} {
  set found {}
  if {$depth > 16} { return $found }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" && [is_scan_flop $inst]} {
      lappend found [list flop $inst]
    } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list partition $inst $pin]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
      lappend found {*}[chain_step [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

proc trace_chain {index} {
  set bterm [$::block findBTerm scan_in\[$index\]]
  if {$bterm eq "NULL"} { return [list error "no port scan_in\[$index\]"] }
  set net [$bterm getNet]
  # past the input port's buffer
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  set flops 0
  set clocks {}
  set partitions {}
  set last_flop ""
  for {set step 0} {$step < 100000} {incr step} {
    set next [chain_step $net]
    if {[llength $next] != 1} {
      return [list error "scan_in\[$index\] branches or stops after $flops flops ([llength $next] successors)"]
    }
    lassign [lindex $next 0] kind object pin
    switch $kind {
      port {
        return [list end $object flops $flops clocks $clocks partitions $partitions last $last_flop]
      }
      flop {
        incr flops
        set root [clock_root [[$object findITerm CLK] getNet]]
        if {$root ni $clocks} { lappend clocks $root }
        set last_flop $object
        set net [[$object findITerm Q] getNet]
      }
      latch {
        set root [clock_root [[$object findITerm GATE_N] getNet]]
        if {$root ni $clocks} { lappend clocks $root }
        set net [[$object findITerm Q] getNet]
      }
      partition {
        lappend partitions "[$object getName]/$pin"
        set out [$object findITerm [string map {scan_in scan_out} $pin]]
        set net [$out getNet]
        if {$net eq "NULL"} { return [list error "[$object getName] chain output unconnected"] }
      }
    }
  }
  return [list error "scan_in\[$index\] does not end"]
}

# A flop whose output feeds only the data pin of one other flop, beside its
# own chain link, is a synchronizer's first stage.
proc first_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  set others {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || $pin eq "SCD"} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_dllrq_1"} continue
    lappend others $iterm
  }
  if {[llength $others] != 1 || [llength [$net getBTerms]]} { return 0 }
  set load [lindex $others 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [is_scan_flop [$load getInst]]}]
}

proc check_chains {count} {
  set chained [dict create clk 0 pclk 0]
  for {set index 0} {$index < $count} {incr index} {
    set result [trace_chain $index]
    if {[lindex $result 0] eq "error"} {
      fail "chain $index: [lindex $result 1]"
      continue
    }
    set ends [lindex $result 1]
    array set info [lrange $result 2 end]
    set clock [chain_clock $index]
    dict incr chained $clock $info(flops)
    if {$ends ne "scan_out\[$index\]"} { fail "chain $index ends at $ends" }
    if {$info(clocks) ne [list $clock]} {
      fail "chain $index runs on clocks {$info(clocks)}, not $clock alone"
    }
    if {$info(flops) == 0} { fail "chain $index has no flops" }
    if {$info(last) ne "" && [first_stage $info(last)]} {
      fail "chain $index ends on a synchronizer's first stage [$info(last) getName]"
    }
    set partitions [join $info(partitions) " "]
    puts "chain $index: $info(flops) flops, clock $info(clocks) $partitions"
    if {$::level eq "rake_top"} {
      set expected {}
      if {$clock eq "clk"} {
        set expected [list "u_finger[expr {$index / 4}]/scan_in\[[expr {$index % 4}]\]"]
      }
      if {$info(partitions) ne $expected} {
        fail "chain $index passes {$info(partitions)}, not {$expected}"
      }
    }
  }
  dict for {clock count} $chained {
    set total 0
    foreach inst [$::block getInsts] {
      if {[is_scan_flop $inst] && [clock_root [[$inst findITerm CLK] getNet]] eq $clock} { incr total }
    }
    if {$count != $total} {
      fail "$count of $total scan flops on $clock are in chains"
    } else {
      pass "chains hold all $total scan flops on $clock"
    }
  }
}

# Routing layers: the database's and the flow's settings
proc check_layers {top} {
  set layer [$::tech findLayer $top]
  set level [$layer getRoutingLevel]
  if {[$::block getMaxRoutingLayer] > $level} {
    fail "signals may route above $top (level [$::block getMaxRoutingLayer])"
  }
  if {[lindex [split $::signal_layers -] end] ne $top} {
    fail "the flow sets signal layers $::signal_layers, not up to $top"
  }
  foreach bterm [signal_bterms] {
    foreach edge [pin_edges $bterm] {
      if {[[$::tech findLayer [lindex $edge 1]] getRoutingLevel] > $level} {
        fail "pin [$bterm getName] on [lindex $edge 1], above $top"
      }
    }
  }
  pass "signal layers up to $top"
}

proc cell_area {{spares 0}} {
  set area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[string match spare_* [$inst getName]] != $spares} continue
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / $::dbu / $::dbu}]
}

proc clipped_area {box} {
  set x1 [expr {max([$box xMin], [$::core xMin])}]
  set y1 [expr {max([$box yMin], [$::core yMin])}]
  set x2 [expr {min([$box xMax], [$::core xMax])}]
  set y2 [expr {min([$box yMax], [$::core yMax])}]
  if {$x2 <= $x1 || $y2 <= $y1} { return 0.0 }
  return [expr {double($x2 - $x1) * ($y2 - $y1) / $::dbu / $::dbu}]
}

# Partition

if {$level eq "rake_finger"} {
  set previous_top [$die yMin]
  set boxes {}
  foreach {name master orientation below} $sram_targets {
    set found {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master &&
          [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
      fail "$name: [llength $found] instances of $master"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    dict set boxes $name $box
    set where "([um [$box xMin]], [um [$box yMin]]) $orientation"
    if {[$inst getOrient] ne $orientation} {
      fail "$name orientation [$inst getOrient], target $orientation"
    } elseif {[$box xMin] != [$die xMin]} {
      fail "$name at $where is not flush with the west edge"
    } elseif {[$box yMin] <= $previous_top} {
      fail "$name at $where is out of the stack's order"
    } elseif {$below ne "" && [$box yMin] - [[dict get $boxes $below] yMax] != round($back_to_back_gap * $dbu)} {
      fail "$name at $where is not $back_to_back_gap um above $below"
    } else {
      pass "$name at $where"
    }
    set previous_top [$box yMax]
    check_keep_out $inst
  }
  if {[dict exists $boxes bank_odd] && [[dict get $boxes bank_odd] yMax] != [$die yMax]} {
    fail "bank_odd is not flush with the north edge"
  }

  set edges_ok 1
  foreach bterm [signal_bterms] {
    foreach edge [pin_edges $bterm] {
      lassign $edge side layer
      if {$side ne "south" || $layer ni [dict get $target rake_finger pin_layers]} {
        fail "pin [$bterm getName] on the $side edge on $layer"
        set edges_ok 0
      }
    }
    if {![llength [$bterm getBPins]]} {
      fail "pin [$bterm getName] is not placed"
      set edges_ok 0
    }
  }
  if {$edges_ok} { pass "every signal pin on the south edge on Metal2 or Metal4" }

  check_layers [dict get $target rake_finger top_layer]
  check_chains [dict get $target rake_finger chains]
  if {$scan_chains != [dict get $target rake_finger chains]} {
    fail "the flow sets $scan_chains chains"
  }

  set macro_area 0.0
  foreach inst $macros { set macro_area [expr {$macro_area + [clipped_area [$inst getBBox]]}] }
  set free [expr {[clipped_area $core] - $macro_area}]
  # The target sizes the frozen outline for the design's own cells. The
  # spare cells went into its free area after RTL freeze, and the window
  # holds with them counted.
  set spare_area [cell_area 1]
  set utilization [expr {100.0 * ([cell_area] + $spare_area) / $free}]
  puts [format "utilization %.1f%% of %.0f um2 with %.0f um2 of spare cells (target %.0f%% +- %.0f), %.1f%% without them" \
    $utilization $free $spare_area $utilization_target $utilization_tolerance \
    [expr {100.0 * [cell_area] / $free}]]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f%% outside the frozen outline's %.0f%% +- %.0f" \
      $utilization $utilization_target $utilization_tolerance]
  }
  puts [format "outline %s x %s um" [um [$die dx]] [um [$die dy]]]
}

# Top

if {$level eq "rake_top"} {
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $partition_master} { lappend partitions $inst }
  }
  if {[llength $partitions] != 4} { fail "[llength $partitions] partitions, not 4" }
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  set row [[[lindex $partitions 0] getBBox] yMin]
  set band [expr {double($row) / $dbu}]
  set previous ""
  set channels {}
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} { fail "[$inst getName] orientation [$inst getOrient]" }
    if {[$box yMin] != $row} { fail "[$inst getName] is out of the row" }
    if {[$die yMax] - [$box yMax] > round($max_channel * $dbu)} {
      fail "[$inst getName] is not along the north edge"
    }
    if {$previous ne ""} {
      set gap [expr {[$box xMin] - [[$previous getBBox] xMax]}]
      lappend channels [list [[$previous getBBox] xMax] [$box xMin]]
      if {$gap > round($max_channel * $dbu)} { fail "channel of [um $gap] um before [$inst getName]" }
    }
    check_keep_out $inst
    set previous $inst
  }
  if {$failures == 0} { pass "four partitions in a row along the north, channels [llength $channels] of at most $max_channel um" }

  set sides [dict create west {fe_*} east {sb_*} \
    south {apb_* pclk clk presetn rst_n test_mode scan_en scan_in* scan_out*}]
  set edges_ok 1
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $sides {
      foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $side } }
    }
    foreach edge [pin_edges $bterm] {
      lassign $edge side layer x y
      if {$side ne $wanted} {
        fail "pin $name on the $side edge, target $wanted"
        set edges_ok 0
      }
      if {$side in {west east} && $y > $row} {
        fail "pin $name above the band"
        set edges_ok 0
      }
    }
  }
  if {$edges_ok} { pass "pins: samples west and soft bits east in the band, the rest south" }

  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set taps [dict create north 0 south 0]
    if {$bterm ne "NULL"} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne [dict get $target rake_top supply_layer]} {
            fail "$net pin on [[$box getTechLayer] getName]"
            continue
          }
          set side [expr {[$box yMin] > [$die yMax] / 2 ? "north" : "south"}]
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          set in_channel 0
          foreach channel $channels {
            if {$centre > [lindex $channel 0] && $centre < [lindex $channel 1]} { set in_channel 1 }
          }
          if {!$in_channel} { fail "$net tap at x [um $centre] is not at a channel" }
          dict incr taps $side
        }
      }
    }
    if {[dict get $taps north] != 3 || [dict get $taps south] != 3} {
      fail "$net has [dict get $taps north] north and [dict get $taps south] south taps, not 3 and 3"
    } else {
      pass "$net: three taps north and three south at the channels"
    }
  }

  check_layers [dict get $target rake_top top_layer]
  check_chains [dict get $target rake_top chains]

  set band_area [expr {[um [$die dx]] * $band}]
  puts [format "band utilization %.1f%% of %.0f um2" [expr {100.0 * [cell_area] / $band_area}] $band_area]
  puts [format "die %s x %s um, %.2f to 1, band %.2f um" [um [$die dx]] [um [$die dy]] \
    [expr {double([$die dx]) / [$die dy]}] $band]
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
