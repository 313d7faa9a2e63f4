# Band projection
# The placer charges a net between two bands only its vertical length, not
# the detour round the SRAMs to the spine, so it splits logic cones across
# SRAM rows and the spine overflows. Its fences diverge here (GPL-0305, since
# it counts every SRAM into each fence's blocked area). So each cell is moved
# into the band of the registers that it feeds (build/LEVEL/bands.cells),
# keeping its x and its rank in y, and the legalizer settles it there.
set dbu [$block getDbUnitsPerMicron]
set bands {}
set handle [open $build/bands.cells]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} { continue }
  lassign $line name band
  set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
  if {$inst ne "NULL"} { dict set bands $inst $band }
}
close $handle

# Buffers added since synthesis follow the cells that they connect, and
# port buffers the pins, in S.
set unbanded {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $bands $inst]} { continue }
  if {[string match "input*" [$inst getName]] || [string match "output*" [$inst getName]]} {
    dict set bands $inst S
  } else {
    lappend unbanded $inst
  }
}
for {set pass 0} {$pass < 20 && [llength $unbanded]} {incr pass} {
  set left {}
  foreach inst $unbanded {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $bands $neighbour]} { dict incr votes [dict get $bands $neighbour] }
      }
    }
    if {[dict size $votes]} {
      dict set bands $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      lappend left $inst
    }
  }
  set unbanded $left
}
if {[llength $unbanded] > 50} { utl::error FLW 32 "[llength $unbanded] cells have no band" }
utl::info FLW 33 "[llength $unbanded] cells without a signal to a banded cell stay where placed"

# Within its band a cell keeps its rank in y, by area, among strips of
# four rows, and its order in x within the strip, packed left to right
# from where it stood and pushed back from the east edge, or from the spine
# gateways there, so that no part
# of a band is fuller than the legalizer can settle nearby.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_rows 4
set strip_height [expr {$strip_rows * $row_height}]
set right_edge [expr {round($die_width * $dbu)}]

proc project_bands {} {
  # east end of each row left free by gateways already placed
  set row_limit {}
  foreach inst [$::block getInsts] {
    if {![string match "spine_*" [$inst getName]]} { continue }
    lassign [$inst getLocation] x y
    set row [expr {$y / $::row_height}]
    if {![dict exists $row_limit $row] || $x < [dict get $row_limit $row]} { dict set row_limit $row $x }
  }

  set members {}
  foreach {inst band} $::bands {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} { continue }
    lassign [$inst getLocation] x y
    dict lappend members $band [list $inst $y [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]]
  }

  foreach {band x0 y0 x1 y1} $::band_boxes {
    set bottom [expr {round(($y0 == 0 ? 0 : $y0 + $::sram_halo) * $::dbu)}]
    set top [expr {round(($y1 >= $::die_height ? $y1 : $y1 - $::sram_halo) * $::dbu)}]
    set bottom [expr {int(ceil(double($bottom) / $::row_height)) * $::row_height}]
    set strips [expr {max(1, ($top - $bottom) / $::strip_height)}]
    dict set ::band_span $band [list $bottom [expr {$bottom + $strips * $::strip_height}]]
    set strip_limit {}
    set room 0
    for {set strip 0} {$strip < $strips} {incr strip} {
      set limit $::right_edge
      for {set row 0} {$row < $::strip_rows} {incr row} {
        set index [expr {($bottom + ($strip * $::strip_rows + $row) * $::row_height) / $::row_height}]
        if {[dict exists $row_limit $index]} { set limit [expr {min($limit, [dict get $row_limit $index])}] }
      }
      dict set strip_limit $strip $limit
      incr room $limit
    }
    set cells [lsort -integer -index 1 [dict get $members $band]]
    set total 0
    foreach cell $cells { incr total [lindex $cell 2] }
    set fill [expr {double($total) / $::strip_height / $room}]
    if {$fill > 0.95} { utl::error FLW 34 "band $band is [format %.0f [expr {100 * $fill}]]% full" }
    set sum 0
    set strip_cells {}
    foreach cell $cells {
      lassign $cell inst y area
      set strip [expr {min($strips - 1, int(double($sum + $area / 2) / $total * $strips))}]
      incr sum $area
      lassign [$inst getLocation] x
      dict lappend strip_cells $strip [list $inst $x $area]
    }
    foreach {strip list} $strip_cells {
      set placed {}
      set cursor 0
      foreach cell [lsort -integer -index 1 $list] {
        lassign $cell inst x area
        set width [expr {double($area) / $::strip_height / $fill}]
        set x [expr {max($x, $cursor)}]
        lappend placed [list $inst $x $width]
        set cursor [expr {$x + $width}]
      }
      set limit [dict get $strip_limit $strip]
      set index 0
      foreach cell [lreverse $placed] {
        lassign $cell inst x width
        set x [expr {min($x, $limit - $width)}]
        set limit $x
        set row [expr {$index % $::strip_rows}]
        incr index
        set cell_width [[$inst getMaster] getWidth]
        $inst setLocation [expr {max(0, min(round($x), $::right_edge - $cell_width))}] \
          [expr {$bottom + ($strip * $::strip_rows + $row) * $::row_height}]
      }
    }
    utl::info FLW 31 "band $band: [llength $cells] cells, [format %.0f [expr {double($total) / $::dbu / $::dbu}]] um2,\
      [format %.0f [expr {100 * $fill}]]% of its rows"
  }
}

project_bands

source flow/lib/gateways.tcl

proc signal_nets {} {
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![dict exists $clock_nets [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}
cut_band_crossings [signal_nets] spine

# A second placement with the gateways held draws the logic that they
# serve east, and the bands are projected again.
foreach inst [$block getInsts] {
  if {![$inst isFixed]} { $inst setPlacementStatus NONE }
}
global_placement -density $place_density \
  -pad_left $place_padding -pad_right $place_padding
project_bands

proc release_gateways {} {
  foreach inst [$::block getInsts] {
    if {[string match "spine_*" [$inst getName]]} { $inst setPlacementStatus PLACED }
  }
}
release_gateways
