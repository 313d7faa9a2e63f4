# ECO stage: the last timing and electrical repair, on the routed
# database's own extraction, then an incremental route of what changed.
#
# Every stage from global placement on estimates wires with the values fitted
# to the level's extraction (flow/LEVEL/setup.tcl), so the stage starts near
# closure, and the nets that its repairs change are estimated with them too.
source flow/lib/common.tcl

# A last round (ECO_STAGE eco_last, from the first round's database) repairs
# what the first round's route left, without the level's edits.
set eco_stage eco
set eco_from route
if {[info exists ::env(ECO_STAGE)]} { set eco_stage $::env(ECO_STAGE) }
if {[info exists ::env(ECO_FROM)]} { set eco_from $::env(ECO_FROM) }

set ::clock_tree_built 1
load_stage $eco_from {slow fast}
set block [ord::get_db_block]
set_routing_layers_for_level
set_dont_use $dont_use_cells
set_placement_padding -global -left $place_padding -right $place_padding

rename_nets_named_after_cells

source flow/lib/extract.tcl
source flow/lib/congestion_report.tcl
source flow/lib/antenna_rounds.tcl
source flow/lib/pin_diodes.tcl

# Timing before the ECO, on the extraction alone
extract_corners ${eco_stage}_before
report_stage_timing ${eco_stage}_before

# What stands before the edits and repairs: the master of every instance
# and the net on each of its pins (repair_timing swaps the pins of
# commutative gates)
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [connections $inst]]
}

# The level's settings and edits (flow/LEVEL/eco.tcl): the partition's
# clock balance, the top's clock pins moved to nearer leaves. They measure
# on the extraction. The file sets the stage's variables at once, and its
# edits run from level_eco_edits, after the incremental route has opened.
set dbu [$block getDbUnitsPerMicron]
source flow/lib/clock_balance.tcl
if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}

# Global route of what the ECO changes: incremental where the level asks
# for it (eco_incremental_route), else of the whole block after the
# legaliser (below). The incremental route opens ahead of the edits: it
# routes only the nets that it sees created, reconnected or moved while it
# is open, and the 14 nets that run 82's clock balance had created before
# it opened were left without a route (FLW-0062, a trial on run 82's route).
if {![info exists eco_incremental_route]} { set eco_incremental_route 0 }
# The last round routes incrementally. With the global router idle, its
# repairs crashed inside it on the first round's database (signal 11 in
# getPinGridPositions and in addDirtyNet).
if {$eco_stage ne "eco"} { set eco_incremental_route 1 }
if {$eco_incremental_route} { global_route -start_incremental }

# Clock nets over the kit's fanout limit
# The tree builder can leave a buffer driving more branches than the kit's
# fanout limit of 8 allows: in run 165 clkbuf_0_clock_spine_1_M, the root of
# spine 1's tree in band M, drove its 16 branch buffers itself, and
# sign-off's electrical check failed on it. Each such clock net's loads are
# split, west to east, into groups of at most the limit, each behind a
# buffer of its own at the group's centre. The first round splits them ahead
# of the level's edits, so that the partition's clock balance measures the
# new branches with the rest.
proc split_clock_fanout {limit master tag} {
  set added 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[[$iterm getInst] getLocation]] }
    }
    if {[llength $loads] <= $limit} continue
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -integer -index 1 $loads]
    set name [$net getName]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x 0.0
      set y 0.0
      foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set count [llength $group]
      buffer_inputs $master clock_fanout_${tag}_$added [expr {$x / $count / $::dbu}] \
        [expr {$y / $count / $::dbu}] [lmap load $group { lindex $load 0 }]
      incr added
    }
    utl::info FLW 68 "$name: [llength $loads] loads split into $groups groups of at most $limit"
  }
  return $added
}

if {$eco_stage eq "eco"} { split_clock_fanout 8 sg13g2_buf_16 $eco_stage }
if {$eco_stage eq "eco" && [info procs level_eco_edits] ne ""} { level_eco_edits }

# The repairs below estimate the nets that they change from placement, with
# the fitted values; every other net keeps its extracted parasitics, read
# again over the estimate. (From global routes, the resizer could not build
# the tree of a net whose wires stand from detailed route: RSZ-0074.)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/${eco_stage}_before_$corner.spef
}
report_stage_timing ${eco_stage}_edited

# Slew
# Single gates such as xnor2_1 drive the partition's long nets (1.3 to
# 1.9 ns of slew at slow, under the kit's 2.5 ns limit, so repair_design
# leaves them), and repair_timing buffers only where a net has several
# loads. A tighter slew bound for this repair buffers those wires. A level
# may set eco_max_slew empty to keep the kit's limits.
if {![info exists eco_max_slew]} { set eco_max_slew 0.75 }
if {$eco_max_slew ne ""} { set_max_transition $eco_max_slew [current_design] }
# Nets over the kit's fanout limit of 8 only by their antenna diodes are
# held from repair_design, which counts a diode as a load, as sign-off
# does not (it counts diodes as capacitance only). The route stage's
# antenna repair gives some long nets several diodes. In run 174 a diode
# took place_tree_39_0's net to 9 loads, and repair_design split it with
# a buf_2 across 680 um of the band (-0.309 ns once routed, where its
# estimate read +0.221 ns); in run 175 six diodes took a band register's
# net to 9.
proc diode_fanout_nets {limit} {
  set held {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { incr diodes }
    }
    if {$loads > $limit && $loads - $diodes <= $limit} { lappend held $net }
  }
  return $held
}
set diode_fanout [diode_fanout_nets 8]
utl::info FLW 176 "[llength $diode_fanout] nets over the fanout limit only by their diodes held from repair_design"
foreach net $diode_fanout { $net setDoNotTouch 1 }
with_test_inputs_free { repair_design -slew_margin 10 -cap_margin 10 -verbose }
foreach net $diode_fanout { $net setDoNotTouch 0 }
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_buffer_percent 3 \
  -skip_buffer_removal -verbose
# The last round then sizes up the buffers on every path that repair left
# within 0.1 ns of failing, one step at a time while the path gains and the
# worst slack holds. On run 115's first round repair_timing stopped at
# +0.012 ns on pool.product[116] and left a buf_2 there driving 0.11 pF.
proc upsize_path_buffers {margin} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $margin] {
    set buffers {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      if {[lsearch -exact $sizes [get_property $inst ref_name]] >= 0} { lappend buffers [get_full_name $inst] }
    }
    lappend paths [get_full_name [$path_end pin]] $buffers
  }
  set changed 0
  foreach {endpoint buffers} $paths {
    foreach name $buffers {
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      foreach bigger [lrange $sizes [expr {[lsearch -exact $sizes $master] + 1}] end] {
        set worst [sta::worst_slack_cmd max]
        set slack [get_property [get_pins $endpoint] slack_max]
        replace_cell $inst $bigger
        if {[get_property [get_pins $endpoint] slack_max] > $slack + 0.005 \
          && [sta::worst_slack_cmd max] >= min($worst, 0.0) - 1e-12} {
          set master $bigger
          incr changed
        } else {
          replace_cell $inst $master
          break
        }
      }
    }
  }
  return $changed
}
if {$eco_stage ne "eco"} {
  utl::info FLW 154 "[upsize_path_buffers 0.1] buffers sized up on paths within 0.1 ns"
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 3 -verbose

# Output ports that the hold repair leaves short of its margin (RSZ-0064)
# get a buf_1 in front of their port buffer, a pass at a time, while their
# setup slack stays above the margin. On run 161's route the partition's
# first round left bf_re[0] at -0.004 ns at fast: its register takes the
# clock 0.03 ns before the registers' mean, from which the output's hold
# budget counts, and repair_timing added three buffers elsewhere and none
# on that path.
proc repair_output_hold {margin} {
  set added 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set ports {}
    foreach path_end [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
      lappend ports [get_full_name [$path_end pin]]
    }
    set placed 0
    foreach port [lsort -unique $ports] {
      if {[get_property [get_ports $port] slack_max] < $margin} continue
      set driver ""
      foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        utl::warn FLW 160 "$port: no port buffer to put a hold buffer in front of"
        continue
      }
      lassign [$driver getLocation] x y
      set name ${::eco_stage}_hold_output_[incr ::output_hold_buffers]
      insert_buffer -buffer_cell sg13g2_buf_1 -net [[[$driver findITerm A] getNet] getName] \
        -load_pins [list "[$driver getName]/A"] \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
        -buffer_name $name -net_name $name
      incr placed
    }
    if {!$placed} break
    incr added $placed
  }
  return $added
}
set output_hold_buffers 0
utl::info FLW 161 "[repair_output_hold $hold_margin] hold buffers in front of output port buffers"
report_stage_timing ${eco_stage}_repaired

# Diodes beside the blocks' input pins join the nets that the repairs left
# on their pins (flow/lib/pin_diodes.tcl); those count as changed below.
connect_pin_diodes $eco_stage

# Legal placement of the new and resized cells. Unchanged cells are locked
# where no changed cell stands within the radius, so only the changed cells
# and their neighbours move, and every other net keeps its wires. A first
# trial with every unchanged cell locked left 16 upsized flops without room
# (DPL-0036), so the radius grows until the legaliser succeeds.
# Unchanged cells on paths within eco_lock_slack (0.1 ns unless the level
# sets it) of failing stay locked at any radius. The repairs are judged before the legaliser moves their
# neighbours, and in a trial with the fanout trees' leaves as buf_1 it moved
# a nand2_1 on despreader.sum_re[2][5]'s path 26.5 um from its load, whose
# net grew from 26 to 65 fF once routed, and the path lost 0.24 ns.
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $before $name] \
    || [dict get $before $name] ne [list [[$inst getMaster] getName] [connections $inst]]} {
    lappend changed $inst
  }
}
set edited [llength $changed]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

if {![info exists eco_lock_slack]} { set eco_lock_slack 0.1 }
set critical [dict create]
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[get_property $pin slack_max] < $eco_lock_slack} { dict set critical [get_full_name $inst] 1 }
  }
}

proc lock_far_cells {changed radius} {
  set bin [expr {round($radius * $::dbu)}]
  set near [dict create]
  foreach inst $changed {
    lassign [$inst getLocation] x y
    dict set near [expr {$x / $bin}],[expr {$y / $bin}] 1
  }
  set free_changed [dict create]
  foreach inst $changed { dict set free_changed [$inst getName] 1 }
  set locked 0
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set column [expr {$x / $bin}]
    set row [expr {$y / $bin}]
    set free 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[dict exists $near [expr {$column + $dx}],[expr {$row + $dy}]]} { set free 1 }
      }
    }
    set name [$inst getName]
    if {[dict exists $::critical $name] && ![dict exists $free_changed $name]} { set free 0 }
    if {!$free} { $inst setPlacementStatus LOCKED; incr locked }
  }
  return $locked
}

proc release_locked_cells {placed} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $placed $name]} {
      $inst setPlacementStatus [lindex [dict get $placed $name] 1]
    }
  }
}

set legal 0
foreach radius {10 20 40} {
  set locked [lock_far_cells $changed $radius]
  set failed [catch { detailed_placement } message]
  release_locked_cells $placed
  if {!$failed} {
    utl::info FLW 81 "legalised with $locked cells locked beyond $radius um of a changed cell or on a critical path ([dict size $critical] cells)"
    set legal 1
    break
  }
  utl::warn FLW 82 "legalisation with $locked cells locked beyond $radius um failed: $message"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} { $inst setLocation {*}[lindex [dict get $placed $name] 0] }
  }
}
if {!$legal} {
  utl::warn FLW 83 "legalisation with every cell free"
  detailed_placement
}

# The legaliser keeps the padding between the cells it moves, but not
# against locked ones, so the check leaves the padding out. Padding is a
# routing aid, not a rule (26 pairs at the top stood closer, run 57).
set_placement_padding -global -left 0 -right 0
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || $inst in $changed} continue
  if {[lindex [dict get $placed $name] 0] ne [$inst getLocation]} {
    lappend changed $inst
    incr moved
  }
}
utl::info FLW 60 "$edited instances new, resized or reconnected, $moved more moved by the legaliser"

# Nets of changed cells lose their wires, and global route gives detailed
# route their guides; detailed route keeps the wires of every other net.
# A level routes either incrementally (eco_incremental_route) or the whole
# block, counting the kept wires as blockages. The whole-block route may end
# congested: on run 82's partition it did (GRT-0115), and the repaired nets
# in band M came out at twice their estimated capacitance (-0.882 ns).
# The incremental route gives new guides only to the nets that it holds
# dirty. With the wires destroyed after it, as before, 175 nets were left
# with only their old guides, and detailed route left nets unrouted
# (FLW-0062, a trial on run 82's route). So the wires go while it is open. Run 36 crashed so (signal 11) after 6,132
# nets had lost their wires, with 2,829 cells moved and every cell free;
# the locked legalisation now moves a few hundred. Run 82's whole-block
# route had ended with 15 grid cells over capacity by one track (nine at the
# west edge near y = 200 um, six at the east spine near y = 750 um), and
# the incremental route stopped on overflow (GRT-0232) until congestion was
# allowed; detailed route then takes the guides.
set rerouted 0
set seen [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rerouted }
  }
}
utl::info FLW 61 "$rerouted nets of changed cells unrouted"
if {$eco_incremental_route} {
  global_route -end_incremental -allow_congestion -congestion_report_file [congestion_report $build/$eco_stage.congestion.rpt]
} else {
  pin_access
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file [congestion_report $build/$eco_stage.congestion.rpt]
}

# Antenna rounds
if {![info exists eco_antenna_rounds]} { set eco_antenna_rounds 3 }
detailed_route_with_antennas $eco_stage $eco_antenna_rounds

# A level may instead route only the nets that get a diode
# (flow/lib/antenna_rounds.tcl).
if {[info exists eco_incremental_antenna_rounds]} {
  repair_antennas_incremental $eco_stage $eco_incremental_antenna_rounds
}
if {![design_is_routed -verbose]} {
  write_db $build/${eco_stage}_unrouted.odb
  utl::error FLW 62 "unrouted nets remain after the ECO route (listed above; database in ${eco_stage}_unrouted.odb)"
}

extract_corners ${eco_stage}_after
require_clean_setup
report_hold_buffers $eco_stage
report_stage_timing $eco_stage
report_design_area
report_pin_diodes $build/$eco_stage.pin_diodes.txt
save_stage $eco_stage
