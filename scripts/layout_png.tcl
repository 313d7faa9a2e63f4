# Small picture of a placed database for the run records:
# openroad -exit scripts/layout_png.tcl with DATABASE and PICTURE; WINDOW
# (x1 y1 x2 y2 in um) draws a part of it, and ECO_NETS and ECO_CELLS are
# drawn on top of the rest.
# The shapes go to a list that scripts/layout_png.py paints.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shapes [file rootname $::env(PICTURE)].shapes
set handle [open $shapes w]

proc emit {kind box} {
  puts $::handle [format "%s %.2f %.2f %.2f %.2f" $kind \
    [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
    [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
}

if {[info exists ::env(WINDOW)]} {
  lassign $::env(WINDOW) x1 y1 x2 y2
  puts $handle [format "die %.2f %.2f %.2f %.2f" $x1 $y1 $x2 $y2]
} else {
  emit die [$block getDieArea]
}
foreach blockage [$block getBlockages] { emit blockage [$blockage getBBox] }
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {Metal5 TopMetal1 TopMetal2}} { emit $layer $box }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    emit macro [$inst getBBox]
  } elseif {[string match sg13g2_sdf* [$master getName]] || [string match sg13g2_df* [$master getName]]} {
    emit flop [$inst getBBox]
  } else {
    emit cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { emit pin $box }
  }
}

# ECO cells and wires
if {[info exists ::env(ECO_CELLS)]} {
  foreach name $::env(ECO_CELLS) { emit eco_cell [[$block findInst $name] getBBox] }
}
if {[info exists ::env(ECO_NETS)]} {
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach name $::env(ECO_NETS) {
    set walk [odb::new_dbWirePathItr]
    $walk begin [[$block findNet $name] getWire]
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        puts $handle [format "eco_wire %.2f %.2f %.2f %.2f" \
          [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}] \
          [expr {double([$shape xMax]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
      }
    }
  }
}
close $handle
set width 400
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
exec python3 scripts/layout_png.py $shapes $::env(PICTURE) $width
