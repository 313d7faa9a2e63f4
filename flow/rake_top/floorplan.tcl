# Top floorplan

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

set_routing_layers_for_level

# Partitions, west to east along the north
for {set index 0} {$index < 4} {incr index} {
  set inst [find_macro u_finger$index $partition_master]
  set x [expr {$edge_margin + $index * ($partition_width + $channel)}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($band_height * $dbu)}]
  $inst setPlacementStatus FIRM
  keep_out $inst $partition_halo
}

# A register of the cfg_ bus for each partition
# The two middle bands' cfg_ data registers load the same word every cycle,
# and so do the two outer bands', so synthesis merged each pair: one flop
# drove finger 0's and finger 3's pins 2.8 mm apart (898 fF, run 33). Each
# partition gets its own register back, as the RTL has it. Partitions take
# them from the middle outward, and a register whose data comes from a copied
# one takes it from the copy that serves the nearest partition.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend partitions [list [expr {abs($x - $die_width / 2)}] $x $inst]
}
set partitions [lsort -real -index 0 $partitions]

# Each register on a cfg_ pin, with the x of every partition that it serves
# and the register (itself or a copy) that serves it
set registers_for [dict create]
set copies 0
foreach entry $partitions {
  lassign $entry distance x partition
  foreach iterm [$partition getITerms] {
    if {![string match cfg_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal]} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![string match sg13g2_*df* [[[$driver getInst] getMaster] getName]]} continue
    set register [$driver getInst]
    if {![dict exists $registers_for $register]} {
      dict set registers_for $register [list $x $register]
      continue
    }
    set name "[[$iterm getNet] getName]_[$partition getName]"
    set copy [odb::dbInst_create $block [$register getMaster] ${name}_register]
    foreach pin {CLK D RESET_B} {
      [$copy findITerm $pin] connect [[$register findITerm $pin] getNet]
    }
    set output [odb::dbNet_create $block $name]
    [$copy findITerm Q] connect $output
    $iterm disconnect
    $iterm connect $output
    dict lappend registers_for $register $x $copy
    incr copies
  }
}

proc nearest_register {candidates x} {
  set best ""
  foreach {candidate_x register} $candidates {
    if {$best eq "" || abs($candidate_x - $x) < $best_distance} {
      set best $register
      set best_distance [expr {abs($candidate_x - $x)}]
    }
  }
  return $best
}

dict for {register candidates} $registers_for {
  foreach {x serving} $candidates {
    set source [net_driver [[$serving findITerm D] getNet]]
    if {$source eq "NULL" || ![dict exists $registers_for [$source getInst]]} continue
    set nearest [nearest_register [dict get $registers_for [$source getInst]] $x]
    set data [$serving findITerm D]
    $data disconnect
    $data connect [[$nearest findITerm Q] getNet]
  }
}
utl::info FLW 100 "$copies cfg_ registers copied, one for each partition"

# The channels and margins above the band carry power trunks and wires only.
set top [expr {round($die_height * $dbu)}]
set bottom [expr {round($band_height * $dbu)}]
set edges [list 0 $edge_margin]
for {set index 0} {$index < 3} {incr index} {
  set x [expr {$edge_margin + ($index + 1) * $partition_width + $index * $channel}]
  lappend edges $x [expr {$x + $channel}]
}
lappend edges [expr {$die_width - $edge_margin}] $die_width
foreach {left right} $edges {
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] $bottom \
    [expr {round($right * $dbu)}] $top
}
odb::dbBlockage_create $block 0 [expr {round(($band_height + $partition_height) * $dbu)}] \
  [expr {round($die_width * $dbu)}] $top

# The band holds no cells under the channel trunks. Each trunk pair spans the
# channel's centre +-14 um (flow/rake_top/pdn.tcl), and at every rail its
# via stack lays an 11.7 um pad on Metal2 to Metal5, so no vertical track
# crosses the trunk and each rail there takes one Metal3 and two Metal5
# tracks. Run 133's global route stopped one track over in 10 routing cells
# at x = 921.6-936 um, across the band's height, where the trunk east of
# partition 0 stands: about 840 nets cross the band there (runs 127 and 133),
# near all that its horizontal tracks carry, and the cells placed under the
# trunk (72% of its rows) added their own pins' wires, two of them as
# vertical wires through routing cells with no vertical track. The blockage
# keeps the trunk's width and 1 um either side for through-traffic alone.
for {set index 0} {$index < 3} {incr index} {
  set centre [expr {$edge_margin + ($index + 1) * ($partition_width + $channel) - $channel / 2}]
  odb::dbBlockage_create $block [expr {round(($centre - 15.0) * $dbu)}] 0 \
    [expr {round(($centre + 15.0) * $dbu)}] $bottom
}

# Rows stay in the band only. Rows left in a margin would get Metal1 rails,
# and the grid would add a stray TopMetal1 strap to feed them.
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $bottom} { odb::dbRow_destroy $row }
}

# Pins
# Samples on the west edge and soft bits on the east edge, centred in the
# band's height. The clock enters in the middle of the south edge with APB to
# its west and the resets and test controls to its east. Each partition's
# four chains start and end under it, beside its own scan pins.
set ports [ports_matching $west_pins]
place_pin_row $ports west [expr {($band_height - [llength $ports] * $pin_pitch) / 2}] \
  $pin_pitch $side_layers
set ports [ports_matching $east_pins]
place_pin_row $ports east [expr {($band_height - [llength $ports] * $pin_pitch) / 2}] \
  $pin_pitch $side_layers

set centre [expr {$die_width / 2}]
place_pin_row clk south $centre $pin_pitch $south_layers
set x [place_pin_row [lreverse [ports_matching $apb_pins]] south [expr {$centre - 12.0}] \
  -$pin_pitch $south_layers]
# The pclk chain starts and ends beside the APB pins, under the bridge.
place_pin_row {scan_out[16] scan_in[16]} south [expr {$x - 12.0}] -$pin_pitch $south_layers
place_pin_row [ports_matching $control_pins] south [expr {$centre + 12.0}] \
  $pin_pitch $south_layers

for {set index 0} {$index < 4} {incr index} {
  set ports {}
  for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
    lappend ports scan_in\[$chain\] scan_out\[$chain\]
  }
  set x [expr {$edge_margin + $index * ($partition_width + $channel) + 560.0}]
  place_pin_row $ports south $x $pin_pitch $south_layers
}
