# Abstract and timing view of a placed partition, one corner a session.
# With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the top.
source flow/lib/common.tcl

set corner $::env(CORNER)
set ::env(TIMING_VIEW) 1
load_stage place $corner
estimate_parasitics -placement

set views $build/views
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
