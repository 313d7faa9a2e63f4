# Clock balance of register groups against the SRAM clock pins
#
# The tree builder balances its branches on its own delay model and puts
# chains of delay buffers (delaybuf_*) above the branches that it takes for
# early. Timed, those branches can come late and the others early (run 29:
# 3.64 and 3.70 ns behind the two longest chains, 3.05 ns behind the
# despreader's gate, which cost the paths from the codes into the
# despreader 0.6 to 0.9 ns). The architecture puts the registers about
# 1.0 ns after the SRAMs, so every group of registers is brought to the
# SRAMs' latest clock pin plus that lead: a chain that arrives late loses
# buffers from its end, and a group that arrives early gets buf_8s above its
# own subtree.

set balance_buffer sg13g2_buf_8
set balance_step 0.10

# A buffer in front of the given input pins, which share one net, at x y
# (um), made in the database; the source net loses its wire and is routed
# again.
proc buffer_inputs {master name x y iterms} {
  set source [[lindex $iterms 0] getNet]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType [$source getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  if {[$source getWire] ne "NULL"} { odb::dbWire_destroy [$source getWire] }
  return $inst
}

proc clock_input_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK GATE_N}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} { return [$driver getInst] }
    }
    return ""
  }
  return ""
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  return ""
}

proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrival clk slow]]
}

# Groups of registers: by the end of the delay chain above them, or, with no
# chain, by the clock gate above them. Each group keeps its registers'
# arrivals, the paths from each register up to the chain's end or the gate,
# and the registers' names.
proc register_groups {} {
  lassign [::clock_arrival::measure clk] name pins means
  set groups [dict create]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set path {}
    set key ""
    for {set step 0} {$step < 100} {incr step} {
      set up [clock_input_driver $inst]
      if {$up eq ""} break
      set name [$up getName]
      if {[string match delaybuf_* $name]} { set key "chain $name"; break }
      if {[string match *lgcp* [[$up getMaster] getName]]} { set key "gate $name"; break }
      set path [linsert $path 0 $up]
      set inst $up
    }
    if {$key eq ""} continue
    dict lappend groups $key [list [sta::time_sta_ui [dict get $corners slow]] $path \
      [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]
  }
  return $groups
}

proc delay_chain {end} {
  set chain [list $end]
  while {1} {
    set up [clock_input_driver [lindex $chain 0]]
    if {$up eq "" || ![string match delaybuf_* [$up getName]]} break
    set chain [linsert $chain 0 $up]
  }
  return $chain
}

# Takes count buffers off the end of a chain.
proc shorten_chain {chain count} {
  if {$count < [llength $chain]} {
    set into [[[lindex $chain end-$count] findITerm X] getNet]
  } else {
    set into [[[lindex $chain 0] findITerm A] getNet]
  }
  set out [[[lindex $chain end] findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $into
  }
  foreach inst [lrange $chain end-[expr {$count - 1}] end] {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
  if {[$into getWire] ne "NULL"} { odb::dbWire_destroy [$into getWire] }
}

# Puts count buffers in series in front of the given clock inputs, which
# share one net.
proc delay_inputs {iterms count label} {
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    buffer_inputs $::balance_buffer clock_balance_${::balance_tag}_${label}_$step \
      [expr {$x / double($::dbu) - 6.0 * ($step + 1)}] [expr {$y / double($::dbu)}] $iterms
  }
}

# A group that holds a register named in the level's clock_group_delay
# (pattern, ns) is brought that much later than the target.
proc group_delay {members} {
  if {![info exists ::clock_group_delay]} { return 0.0 }
  foreach {pattern delay} $::clock_group_delay {
    foreach member $members {
      if {[string match $pattern [lindex $member 2]]} { return $delay }
    }
  }
  return 0.0
}

proc balance_registers {target} {
  set changed 0
  set label 0
  dict for {key members} [register_groups] {
    lassign $key kind anchor
    set arrivals [lmap member $members { lindex $member 0 }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set delay [group_delay $members]
    set offset [expr {$mean - $target - $delay}]
    if {$kind eq "chain"} {
      set chain [delay_chain [$::block findInst $anchor]]
      set head [lindex $chain 0]
      set step [expr {([slow_arrival $anchor/X] - [slow_arrival [$head getName]/A]) / [llength $chain]}]
    } else {
      set step $::balance_step
    }
    set count [expr {int(floor(abs($offset) / $step))}]
    if {$offset > 0 && $kind eq "chain"} {
      set count [expr {min($count, [llength $chain])}]
      if {$count > 0} {
        shorten_chain $chain $count
        set action "$count chain buffers removed"
      } else {
        set action "unchanged"
      }
    } elseif {$offset < 0 && $count > 0} {
      if {$kind eq "chain"} {
        set inputs [list [$head findITerm A]]
      } else {
        # The deepest buffer above every register of the group, below its
        # gate, or the gate itself; the group's branches start at its loads.
        set paths [lmap member $members { lindex $member 1 }]
        set common [lindex $paths 0]
        foreach path [lrange $paths 1 end] {
          set depth 0
          while {$depth < [llength $common] && $depth < [llength $path] \
            && [lindex $common $depth] eq [lindex $path $depth]} { incr depth }
          set common [lrange $common 0 [expr {$depth - 1}]]
        }
        set inputs {}
        set depth [llength $common]
        foreach path $paths {
          set next [lindex $path $depth]
          if {$next ne ""} { lappend inputs [clock_input $next] }
        }
        # Ordered by name, since the buffers go beside the first input and
        # handles sort by address, which changes from run to run
        set named [dict create]
        foreach iterm $inputs {
          dict set named [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
        }
        set inputs [lmap name [lsort [dict keys $named]] { dict get $named $name }]
      }
      delay_inputs $inputs $count $label
      incr label
      set action "$count buffers added above [llength $inputs] branches"
    } else {
      set action "unchanged"
    }
    if {$action ne "unchanged"} { incr changed }
    utl::info FLW 65 [format "%s %s: %d registers, mean arrival %.3f ns at slow, %.3f ns after the target, %s" \
      $kind $anchor [llength $arrivals] $mean $delay $action]
  }
  return $changed
}

# Every group of registers to the latest SRAM clock pin plus the lead, at
# slow. The tag keeps the names of each round's buffers apart.
proc balance_to_sram_lead {sram_lead tag} {
  set ::balance_tag $tag
  set latest -1e9
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} continue
    foreach pin {A_CLK B_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set latest [expr {max($latest, [slow_arrival [$inst getName]/$pin])}]
    }
  }
  set target [expr {$latest + $sram_lead}]
  utl::info FLW 66 [format "latest SRAM clock pin %.3f ns at slow, registers' target %.3f ns" $latest $target]
  set changed [balance_registers $target]
  utl::info FLW 67 "$changed groups of registers rebalanced"
  return $changed
}
