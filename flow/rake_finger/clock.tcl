# Partition clock tree

# The kit's fanout limit of 8 binds the tree too, so leaves take at most eight
# sinks, and root buffers stand at most 100 um apart.
set cts_args {
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  -root_buf sg13g2_buf_16
  -sink_clustering_enable
  -sink_clustering_size 8
  -sink_clustering_max_diameter 60
  -distance_between_buffers 100
  -repair_clock_nets
}

# The SRAMs take the clock about 1.0 ns ahead of the flops at the slow corner.
# That covers A_DIN's input hold of 1.05 ns at slow and 0.41 ns at fast
# without hold buffers, and gives the read path the same time back. The tree
# builder would balance the SRAMs with the flops, so their clock pins leave
# the clock net while it runs and join a branch of their own afterwards.
set sram_lead 1.0

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
    if {[$iterm getNet] ne $clock_net} {
      utl::error FLW 40 "[$inst getName]/[[$iterm getMTerm] getName] is not on the clock net"
    }
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}
utl::info FLW 41 "[llength $sram_clock_pins] SRAM clock pins on their own branch"

# Clock nets between bands
# A clock net with sinks in more than one band is cut at the spine like the
# signal nets, so that each band's tree stays inside its band and only the
# gateways' nets cross the SRAM rows.
source flow/lib/gateways.tcl
cut_band_crossings [sta::find_all_clk_nets] clock_spine sg13g2_buf_8 PLACED

clock_tree_synthesis {*}$cts_args

# SRAM branch
# A buf_16 by the clock pin drives a trunk up the SRAMs' clock pin column,
# with a buf_8 in the logic band beside each SRAM's pin row, so every SRAM
# clock pin sees a short wire and a sharp edge.
proc new_buffer {master name x y input output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

set trunk [odb::dbNet_create $block sram_clock_trunk]
$trunk setSigType CLOCK
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
new_buffer sg13g2_buf_16 sram_clock_root [expr {[$port_box xMin] / double($dbu) - 20.0}] 4.0 \
  $clock_net $trunk

foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  set key [$inst getName]
  dict lappend sram_pins_by_inst $key $iterm
}
dict for {name iterms} $sram_pins_by_inst {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  # Pin row on the south edge (R0) or, for MX, on the north edge
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[$box yMax] / double($dbu) + 6.0}]
  } else {
    set y [expr {[$box yMin] / double($dbu) - 10.0}]
  }
  set pin_box [[lindex $iterms 0] getBBox]
  set x [expr {[$pin_box xMin] / double($dbu)}]
  regsub -all {[^A-Za-z0-9_]} $name _ label
  set net [odb::dbNet_create $block sram_clock_$label]
  $net setSigType CLOCK
  new_buffer sg13g2_buf_8 sram_clock_buffer_$label $x $y $trunk $net
  foreach iterm $iterms { $iterm connect $net }
}

cut_band_crossings [list $trunk] sram_clock_spine sg13g2_buf_8 PLACED

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
estimate_parasitics -placement

# Lead
# The flop tree is deep (its 2,900 flops sit behind gates and long wires), so
# the SRAM branch arrives well ahead. Each SRAM's buffer takes delay cells in
# front of it until its lead is within 0.15 ns of the target, since a larger
# lead only costs setup on the SRAM's inputs. If instead the flops come too
# early, the flop tree's root takes buffers in series.
proc pin_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrival clk slow]]
}

proc delay_cell {excess} {
  if {$excess > 0.45} { return sg13g2_dlygate4sd1_1 }
  return sg13g2_buf_2
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set port_x [expr {[$port_box xMin] / double($dbu)}]
for {set step 0} {$step < 12} {incr step} {
  set latest -1e9
  foreach iterm $sram_clock_pins { set latest [expr {max($latest, [pin_arrival $iterm])}] }
  set shortfall [expr {$latest + $sram_lead - [mean_clock_arrival clk slow]}]
  utl::info FLW 42 [format "flop tree %.3f ns short of the SRAM lead" $shortfall]
  if {$shortfall <= 0.0} break
  set root {}
  foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] ne "sram_clock_root"} { set root $iterm }
  }
  insert_buffer -buffer_cell [delay_cell $shortfall] -net [$clock_net getName] \
    -load_pins [list "[[$root getInst] getName]/[[$root getMTerm] getName]"] \
    -location [list [expr {$port_x + 10.0 + 8.0 * $step}] 6.0] \
    -buffer_name clock_delay_$step -net_name clock_delay_$step
  detailed_placement
  estimate_parasitics -placement
}

dict for {name iterms} $sram_pins_by_inst {
  regsub -all {[^A-Za-z0-9_]} $name _ label
  for {set step 0} {$step < 12} {incr step} {
    set lead [expr {[mean_clock_arrival clk slow] - [pin_arrival [lindex $iterms 0]]}]
    set excess [expr {$lead - $sram_lead}]
    utl::info FLW 43 [format "%s leads the flops by %.3f ns" $name $lead]
    if {$excess < 0.15} break
    set buffer [$block findInst sram_clock_buffer_$label]
    set input [$buffer findITerm A]
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell [delay_cell $excess] -net [[$input getNet] getName] \
      -load_pins [list "sram_clock_buffer_$label/A"] \
      -location [list [expr {$x / double($dbu) + 6.0 * ($step + 1)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_clock_delay_${label}_$step -net_name sram_clock_delay_${label}_$step
    detailed_placement
    estimate_parasitics -placement
  }
}

# Register groups to the SRAMs' latest clock pin plus the lead
source flow/lib/clock_balance.tcl
for {set round 0} {$round < 2} {incr round} {
  if {[balance_to_sram_lead $sram_lead cts$round] == 0} break
  detailed_placement
  estimate_parasitics -placement
}
