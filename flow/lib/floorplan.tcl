# Floorplan stage: netlist, outline, macros, pins and scan flops
source flow/lib/common.tcl
source flow/lib/scan.tcl

read_views_lef
read_views_liberty slow
read_verilog $build/synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The one instance of a master whose name holds the given instance name
proc find_macro {name master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "expected one $master named $name, found [llength $found]"
  }
  return [lindex $found 0]
}

# A hard placement blockage over a macro and its halo, clipped to the die
proc keep_out {inst halo} {
  set box [$inst getBBox]
  set margin [expr {round($halo * $::dbu)}]
  set die [$::block getDieArea]
  set x1 [expr {max([$die xMin], [$box xMin] - $margin)}]
  set y1 [expr {max([$die yMin], [$box yMin] - $margin)}]
  set x2 [expr {min([$die xMax], [$box xMax] + $margin)}]
  set y2 [expr {min([$die yMax], [$box yMax] + $margin)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  odb::dbBlockage_create $::block $x1 $y1 $x2 $y2
}

# A pin as wide as the layer's wire, so that a wire enters it without a step
# (run 39's Metal2 spacing markers stood at such steps on 0.30 um pins).
set pin_length 1.00
proc pin_width {layer} {
  set tech [[ord::get_db] getTech]
  return [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
}

# Pins of one edge from a start position, one step apart on alternating layers.
# A negative step runs the row backwards. Returns the position after the row.
proc place_pin_row {ports edge start step layers} {
  set position $start
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$edge in {south north}} {
      set position [expr {round($position / 0.48) * 0.48}]
    } else {
      set position [expr {round($position / 0.42) * 0.42}]
    }
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $::die_height] }
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location \
      -pin_size [list [pin_width $layer] $::pin_length] -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
  return $position
}

# Ports matching a list of patterns, bus bits in index order
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] { lappend names [get_name $port] }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

# ABC's buffers go before anything is placed.
remove_buffers

source flow/$level/floorplan.tcl

repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# The tie cells land beside their loads, often off the rows. The placer puts
# them on rows with everything else.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { $inst setPlacementStatus NONE }
}

# Scan flops go in before the power grid, after which scan_replace crashes on
# this kit.
insert_scan_flops

save_stage floorplan
