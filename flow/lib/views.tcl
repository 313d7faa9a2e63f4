# Abstract and timing view of the partition, one corner a session.
# With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the top.
source flow/lib/common.tcl

set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set ::env(TIMING_VIEW) 1
if {$stage ne "place"} { set ::clock_tree_built 1 }
load_stage $stage $corner

if {$stage eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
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
# starts above the pins instead, so the top enters them from the south.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set handle [open $views/$design.lef]
  set abstract [read $handle]
  close $handle
  set pin_top [expr {[[[lindex [[ord::get_db_block] getBTerms] 0] getBBox] yMax] / 1000.0}]
  set split [string first "  OBS" $abstract]
  set obstructions [string range $abstract $split end]
  foreach layer {Metal2 Metal4} {
    regsub [format {(LAYER %s ;\s*RECT\s+\S+\s+)\S+} $layer] $obstructions "\\1$pin_top" obstructions
  }
  set abstract [string range $abstract 0 [expr {$split - 1}]]$obstructions
  set handle [open $views/$design.lef w]
  puts -nonewline $handle $abstract
  close $handle
}
