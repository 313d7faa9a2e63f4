# Partition abstract

# The bloated obstruction reaches past the south edge and over the pins,
# which leaves the top's router no access to them. On the pin layers it
# starts above the pins instead, and beside them it stays down to the edge,
# so the top enters each pin from the south in the pin's own column and
# meets none of the partition's wires there (run 33 had 11 LVS faults where
# top wires crossed that strip).
proc write_partition_abstract {lef} {
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set abstract [read $handle]
  close $handle
  set bterms [[ord::get_db_block] getBTerms]
  set pin_top [expr {[[[lindex $bterms 0] getBBox] yMax] / 1000.0}]
  set split [string first "  OBS" $abstract]
  set obstructions [string range $abstract $split end]
  set clearance 0.25
  foreach layer $::pin_layers {
    set columns {}
    foreach bterm $bterms {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $layer} continue
          lappend columns [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
        }
      }
    }
    set strip ""
    set x 0.0
    foreach column [lsort -real -index 0 $columns] {
      lassign $column low high
      if {$low - $clearance > $x} {
        append strip [format "     RECT  %.3f 0 %.3f %s ;\n" $x [expr {$low - $clearance}] $pin_top]
      }
      set x [expr {$high + $clearance}]
    }
    append strip [format "     RECT  %.3f 0 %s %s ;\n" $x $::die_width $pin_top]
    regsub [format {(LAYER %s ;\s*RECT\s+\S+\s+)\S+([^;]*;\n)} $layer] $obstructions \
      "\\1$pin_top\\2$strip" obstructions
  }
  set abstract [string range $abstract 0 [expr {$split - 1}]]$obstructions
  set handle [open $lef w]
  puts -nonewline $handle $abstract
  close $handle
}
