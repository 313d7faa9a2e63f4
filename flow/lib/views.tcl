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
# extract_parasitics leaves the timer without parasitics, so the SPEF is
# read back before the model is written.
set views $build/views
file mkdir $views
if {$stage ni {place cts}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set scale [dict get $wire_cap_scale $corner]
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

# The view's arcs count from the partition's clock pin, so the tree's
# insertion delay is in them and no source latency is.
set_clock_latency -source 0 [all_clocks]

source scripts/handoff/timing_model.tcl
write_derated_timing_model ${design}_$corner $design $views/${design}_$corner.lib

# The registers' mean clock arrival, from which the port budgets count. The
# top's flow times the partitions' pins against their budgets with it.
set handle [open $views/${design}_$corner.arrival w]
puts $handle [format %.3f [mean_clock_arrival clk]]
close $handle
if {$corner eq "slow"} {
  source flow/lib/abstract.tcl
  write_partition_abstract $views/$design.lef
}
