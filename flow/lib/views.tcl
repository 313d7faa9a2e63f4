# Abstract and timing view of the partition, one corner a session.
# With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the top.
source flow/lib/common.tcl

set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set ::env(TIMING_VIEW) 1
if {$stage ne "place"} { set ::clock_tree_built 1 }
load_stage $stage $corner

# The kit's rules hold one nominal model. Each corner's view takes it with
# the capacitance scaled as sign-off's timing reads it (12% up at slow, 12%
# down at fast), once in a session, since adjust_rc keeps its factors.
if {$stage eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set scale [dict get $wire_cap_scale $corner]
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
} else {
  estimate_parasitics -placement
}

# The view's arcs count from the partition's clock pin, so the tree's
# insertion delay is in them and no source latency is.
set_clock_latency -source 0 [all_clocks]

set views $build/views
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib
if {$stage eq "final"} {
  write_spef $views/${design}_$corner.spef
}
# The bloated obstruction reaches past the south edge and over the pins,
# which leaves the top's router no access to them. On the pin layers it
# starts above the pins instead, and beside them it stays down to the edge,
# so the top enters each pin from the south in the pin's own column and
# meets none of the partition's wires there (run 33 had 11 LVS faults where
# top wires crossed that strip).
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set handle [open $views/$design.lef]
  set abstract [read $handle]
  close $handle
  set pin_top [expr {[[[lindex [[ord::get_db_block] getBTerms] 0] getBBox] yMax] / 1000.0}]
  set split [string first "  OBS" $abstract]
  set obstructions [string range $abstract $split end]
  set clearance 0.25
  foreach layer {Metal2 Metal4} {
    set columns {}
    foreach bterm [[ord::get_db_block] getBTerms] {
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
    append strip [format "     RECT  %.3f 0 %s %s ;\n" $x $die_width $pin_top]
    regsub [format {(LAYER %s ;\s*RECT\s+\S+\s+)\S+([^;]*;\n)} $layer] $obstructions \
      "\\1$pin_top\\2$strip" obstructions
  }
  set abstract [string range $abstract 0 [expr {$split - 1}]]$obstructions
  set handle [open $views/$design.lef w]
  puts -nonewline $handle $abstract
  close $handle
}
