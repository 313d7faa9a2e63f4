# Top clock trees

set cts_args {
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  -root_buf sg13g2_buf_16
  -sink_clustering_enable
  -sink_clustering_size 8
  -sink_clustering_max_diameter 60
  -distance_between_buffers 150
  -repair_clock_nets
}

# Lockup latches beside the flop that they follow
# The stitching puts each lockup latch at the flop after it, on another
# clock branch, so the tree stretched a leaf of the latch's own branch to
# reach it (scan_lockup_11: 289 ps of clock slew at typical). Each latch,
# with its tie cell, moves beside the flop whose output it holds.
set moved 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]] || ![string match sg13g2_dll* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [[$iterm getInst] getLocation] x y
    $inst setLocation $x $y
    foreach tie [[[$inst findITerm RESET_B] getNet] getITerms] {
      if {[$tie isOutputSignal]} { [$tie getInst] setLocation $x $y }
    }
    incr moved
  }
}
utl::info FLW 107 "$moved lockup latches moved beside the flop that they follow"
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
estimate_parasitics -placement

# Partition branch
# Each partition's flops see the clock its own insertion delay after its
# clock pin, about 2.2 ns at slow, far more than the band's tree. The
# partition pins therefore leave the clock net while the tree is built and
# take the clock from a branch of their own, and the band's tree is then
# delayed at its root until the band's flops and the partitions' meet.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $clock_net} {
    utl::error FLW 40 "[$inst getName]/clk is not on the clock net"
  }
  $iterm disconnect
  lappend partition_clock_pins $iterm
}

clock_tree_synthesis {*}$cts_args

# Clock gate enables
# The tree builder moves each clock gate to the middle of its registers,
# away from where repair had sized its enable (u_decision.u_post_gate by
# 1.1 mm, with 4.1 ns of slew on GATE in run 33), so the enables are
# repaired again to the level's bounds.
repair_design_bounded

# Registers on the trunk
# The tree builder can leave a register on a trunk net, one that drives tree
# buffers and spans far more than a leaf (run 120: scan_lockup_30 on
# clknet_5_24_0_clk_regs, 221.4 ps of slew at typical against 150). Each
# register or latch on a net of the builder's levels above its leaves
# (clknet_* without leaf in the name) gets a buf_8 of its own beside it, which
# stands in the register's place on the trunk. Moving such registers to the
# nearest leaf instead put a ninth sink on two full leaves against the kit's
# fanout limit of 8 (release run 127, clkbuf_leaf_134_clk_regs and
# clkbuf_leaf_212_clk_regs).
proc tree_buffer {iterm} {
  return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}

proc register_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$iterm isOutputSignal] && [$master isSequential] && ![$master isBlock] \
    && ![string match *lgcp* [$master getName]]}]
}

set trunk_leaves 0
foreach net [$block getNets] {
  # The tree builder's own levels above its leaves (clknet_*_leaf_* are leaves)
  if {![string match clknet_* [$net getName]] || [string match *leaf* [$net getName]]} continue
  set trunk 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [tree_buffer $iterm]} { set trunk 1 }
  }
  if {!$trunk} continue
  foreach iterm [$net getITerms] {
    if {![register_sink $iterm]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_trunk_leaf_$trunk_leaves]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clock_trunk_leaf_${trunk_leaves}_net]
    $leaf setSigType CLOCK
    $iterm disconnect
    $iterm connect $leaf
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    utl::info FLW 73 "[$inst getName]/[[$iterm getMTerm] getName] on trunk [$net getName] takes clock_trunk_leaf_$trunk_leaves"
    incr trunk_leaves
  }
}
utl::info FLW 74 "$trunk_leaves registers on trunk nets given a leaf buffer of their own"

# Clock leaves
# The tree builder clusters sinks within 60 um, but a leaf can still reach a
# sink that stands apart (run 33: clknet_5_24_0_u_decision.post_clk over 1.3
# mm, 322.8 ps of slew at typical against 150). Leaves of up to 350 um
# stayed within the limit in run 33. A leaf whose sinks spread wider than
# 500 um, its driver counted, is cut into clusters along x, each at most 300
# um across. A cluster whose sinks all lie within 450 um of the leaf's
# driver stays on the leaf; every other cluster takes a chain of buf_8 cells
# from the driver, at most 450 um apart, the last at the cluster's centre.
# Every chain of one leaf has as many cells, those of the nearer clusters
# standing at the driver, so that the leaf's sinks keep one arrival. Halving
# such a leaf once left the near half 940 um across (run 119:
# clknet_4_11__leaf_u_decision.post_clk, 229.8 ps of slew at typical on
# band[3].u_band.dec_err_re_in[8]).
set leaf_spread 500.0
set leaf_cluster 300.0
set leaf_hop 450.0
set split 0
set split_leaves 0

proc leaf_buffer {input x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_8] clock_leaf_split_$::split]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block clock_leaf_split_${::split}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  incr ::split
  return $output
}

proc half_perimeter {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

proc centre {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double($count)}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($count)}]]
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
  }
  if {$driver eq "" || [llength $sinks] < 2} continue
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  # Leaves only: a net that drives buffers or clock gates is part of the trunk.
  set leaf 1
  foreach iterm $sinks {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] \
      || [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
  }
  if {!$leaf} continue
  # Sinks as {x y iterm}, in x order. The spread counts the driver too: the
  # tree builder can leave a leaf's buffer far from a compact cluster (run
  # 143: clknet_4_10__leaf_u_decision.post_clk_1, five decision_soft
  # registers within 50 um of one another 1,200 um east of their buf_16,
  # 199.5 ps of slew at typical).
  set points [lsort -integer -index 0 [lmap iterm $sinks { concat [[$iterm getInst] getLocation] [list $iterm] }]]
  set spread [half_perimeter [concat $points [list [[$driver getInst] getLocation]]]]
  if {$spread <= $leaf_spread} continue
  set clusters {}
  set cluster {}
  foreach point $points {
    if {[llength $cluster] && [half_perimeter [concat $cluster [list $point]]] > $leaf_cluster} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $point
  }
  lappend clusters $cluster
  lassign [[$driver getInst] getLocation] dx dy
  set chains {}
  set near {}
  set hops 0
  foreach cluster $clusters {
    set reach [tcl::mathfunc::max {*}[lmap point $cluster {
      expr {(abs([lindex $point 0] - $dx) + abs([lindex $point 1] - $dy)) / double($dbu)}
    }]]
    if {$reach <= $leaf_hop} {
      lappend near {*}$cluster
      continue
    }
    lassign [centre $cluster] cx cy
    set length [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
    set need [expr {max(1, int(ceil($length / $leaf_hop)))}]
    set hops [expr {max($hops, $need)}]
    lappend chains [list $cluster $cx $cy $need]
  }
  if {![llength $chains]} continue
  # Clusters that stay on the leaf take the same number of cells at the
  # driver, so that they keep the chains' arrival.
  if {[llength $near]} {
    lassign [centre $near] cx cy
    lappend chains [list $near $cx $cy 0]
  }
  set first $split
  foreach chain $chains {
    lassign $chain cluster cx cy need
    set input $net
    # Cells that the nearer chains need to match the longest stand at the driver.
    for {set step 0} {$step < $hops - $need} {incr step} {
      set input [leaf_buffer $input $dx $dy]
    }
    for {set step 1} {$step <= $need} {incr step} {
      set input [leaf_buffer $input [expr {$dx + ($cx - $dx) * $step / double($need)}] \
        [expr {$dy + ($cy - $dy) * $step / double($need)}]]
    }
    foreach point $cluster {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $input
    }
  }
  utl::info FLW 71 [format "%s: sinks over %.0f um in %d clusters, %d chains of %d buf_8, clock_leaf_split_%d to %d" \
    [$net getName] $spread [llength $clusters] [llength $chains] $hops $first [expr {$split - 1}]]
  incr split_leaves
}
utl::info FLW 72 "$split_leaves clock leaves split, $split buf_8 cells"

# The partition's registers see the clock their mean arrival after its clock
# pin (at slow, as its views give it), and its port budgets count from there.
set handle [open [lindex $::block_views 1]/[lindex $::block_views 0]_slow.arrival]
set partition_insertion [string trim [read $handle]]
close $handle
utl::info FLW 45 [format "partition registers' mean clock arrival %.3f ns after its pin at slow" $partition_insertion]

proc new_buffer {master name x y input output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

set trunk [odb::dbNet_create $block partition_clock_trunk]
$trunk setSigType CLOCK
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {[$port_box xMin] / double($dbu)}]
new_buffer sg13g2_buf_16 partition_clock_root [expr {$port_x - 20.0}] 4.0 $clock_net $trunk
foreach iterm $partition_clock_pins {
  set name [[$iterm getInst] getName]
  set pin_box [$iterm getBBox]
  set net [odb::dbNet_create $block partition_clock_$name]
  $net setSigType CLOCK
  new_buffer sg13g2_buf_8 partition_clock_buffer_$name [expr {[$pin_box xMin] / double($dbu)}] \
    [expr {$band_height - 12.0}] $trunk $net
  $iterm connect $net
}

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

proc pin_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrival clk slow]]
}

# The band's registers on paths to and from the partitions' data pins. They
# are balanced to the partitions' registers, and not the top's mean: the
# band's gated branches stand later than these, and with the mean balanced
# the band's boundary registers took the clock up to 0.72 ns before the
# partitions' registers (release run of release 1.1, make budgets).
proc boundary_registers {} {
  set registers [dict create]
  foreach inst [get_cells -filter "ref_name == [lindex $::block_views 0]" *] {
    set name [get_name $inst]
    foreach pattern {bf_* cfg_ready cfg_rvalid cfg_rdata* sts_*} {
      foreach pin [get_pins -quiet $name/$pattern] {
        foreach end [get_fanout -from $pin -endpoints_only -flat] { dict set registers [get_full_name $end] 1 }
      }
    }
    foreach pattern {smp_* seq_* cfg_valid cfg_write cfg_addr* cfg_field* cfg_wdata* dec_*} {
      foreach pin [get_pins -quiet $name/$pattern] {
        foreach start [get_fanin -to $pin -startpoints_only -flat] { dict set registers [get_full_name $start] 1 }
      }
    }
  }
  set clock_pins {}
  foreach name [dict keys $registers] {
    set inst [get_cells -quiet [file dirname $name]]
    if {![llength $inst]} continue
    foreach pin [get_pins -of_objects $inst -filter "is_clock == 1"] { lappend clock_pins [get_full_name $pin] }
  }
  return [lsort -unique $clock_pins]
}

proc boundary_arrival {clock_pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach name $clock_pins {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    if {![dict exists $arrival clk slow]} continue
    set total [expr {$total + [dict get $arrival clk slow]}]
    incr count
  }
  if {!$count} { utl::error FLW 44 "no band register on a partition path" }
  return [sta::time_sta_ui [expr {$total / $count}]]
}

# The band's delay is built of the partition's own delay cell. A chain of
# dlygate4sd1 and buf_2 cells shrank to 38% of its slow delay at fast, the
# partition's buf_16 chains to 50% and its registers' mean arrival to 44%,
# so the band's boundary registers, balanced at slow, took the clock up to
# 0.42 ns before the partition's registers at fast, and flat hold into the
# partitions failed by 0.086 ns (run 117).
proc delay_cell {excess} {
  return sg13g2_buf_16
}

# Band delay
# The band's tree root takes delay cells in series until its boundary
# registers' mean arrival is the latest partition's pin arrival plus the
# partition registers' own.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set boundary [boundary_registers]
utl::info FLW 47 "[llength $boundary] band registers on partition paths"
for {set step 0} {$step < 32} {incr step} {
  set latest -1e9
  foreach iterm $partition_clock_pins { set latest [expr {max($latest, [pin_arrival $iterm])}] }
  set shortfall [expr {$latest + $partition_insertion - [boundary_arrival $boundary]}]
  utl::info FLW 42 [format "band tree %.3f ns short of the partitions' flops" $shortfall]
  if {$shortfall <= 0.05} break
  # The clock net feeds more than one tree root besides the partitions'
  # branch, and all of them take each delay cell.
  set roots {}
  foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] ne "partition_clock_root"} {
      lappend roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  insert_buffer -buffer_cell [delay_cell $shortfall] -net [$clock_net getName] \
    -load_pins $roots \
    -location [list [expr {$port_x + 10.0 + 8.0 * $step}] 6.0] \
    -buffer_name clock_delay_$step -net_name clock_delay_$step
  detailed_placement
  estimate_parasitics -placement
}

# Partitions that still lead the band take delay cells ahead of their buffer.
foreach iterm $partition_clock_pins {
  set name [[$iterm getInst] getName]
  for {set step 0} {$step < 8} {incr step} {
    set excess [expr {[boundary_arrival $boundary] - [pin_arrival $iterm] - $partition_insertion}]
    utl::info FLW 43 [format "%s flops %.3f ns ahead of the band's" $name $excess]
    if {$excess < 0.15} break
    set buffer [$block findInst partition_clock_buffer_$name]
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell [delay_cell $excess] -net [[[$buffer findITerm A] getNet] getName] \
      -load_pins [list "partition_clock_buffer_$name/A"] \
      -location [list [expr {$x / double($dbu) + 6.0 * ($step + 1)}] [expr {$y / double($dbu)}]] \
      -buffer_name partition_clock_delay_${name}_$step -net_name partition_clock_delay_${name}_$step
    detailed_placement
    estimate_parasitics -placement
  }
}
