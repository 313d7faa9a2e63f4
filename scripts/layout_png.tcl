# Small picture of a placed database for the run records:
# openroad -exit scripts/layout_png.tcl with DATABASE and PICTURE.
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

emit die [$block getDieArea]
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
close $handle
set width 400
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
exec python3 scripts/layout_png.py $shapes $::env(PICTURE) $width
