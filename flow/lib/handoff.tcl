# Hand-off views of a level: a corner's timing model and parasitics, a
# mode's constraints, or the abstract and netlist (HANDOFF_VIEW)
source flow/lib/common.tcl

set stage $::env(HANDOFF_STAGE)
set view $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF)
if {$view ni {corner mode abstract}} { utl::error FLW 133 "unknown hand-off view $view" }
if {$stage ne "place"} { set ::clock_tree_built 1 }

# The top's macros are timed by the partition's hand-off models, which
# come from the partition's own ECO'd database, not by its flow views.
if {[info exists ::env(PARTITION_VIEWS)]} {
  set block_views [list $partition_master $::env(PARTITION_VIEWS)]
}

# The hand-off's constraints are sign-off's. The partition budgets that the
# top's flow times its repairs against (flow/rake_top/setup.tcl) stay out:
# they read the flow views' mean clock arrival, which the hand-off's
# partition views do not hold, and the top's model then failed to read its
# constraints (run 148's make views).
unset -nocomplain ::env(PARTITION_BUDGETS)

# As read_constraints, for any file
proc read_checked_sdc {file} {
  sta::redirect_string_begin
  set failed [catch { read_sdc $file } message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} { utl::error FLW 130 "$file: $message" }
  foreach line [split $output "\n"] {
    if {[string match {*not found*} $line]} {
      utl::error FLW 131 "$file matches nothing: $line"
    }
  }
}

# Timing model and parasitics of one corner
# Only this corner's Liberty is loaded. With several, write_timing_model
# takes the slow corner's delays for every view.
if {$view eq "corner"} {
  set corner $::env(CORNER)
  set ::env(MODE) func
  read_views_liberty $corner
  read_db $build/$stage.odb

  # The model's constraints have no driving cell, which would otherwise
  # add its delay to every input arc. They come ahead of the parasitics,
  # since a load set later is not timed until the parasitics are read again.
  read_checked_sdc $::env(MODEL_SDC)
  source $platform/setRC.tcl
  fitted_wire_rc

  # Extraction scaled as in the partition's flow views, once in a session
  # since adjust_rc keeps its factors. A placed database has only the
  # estimate.
  # extract_parasitics leaves the timer without parasitics, so the SPEF is
  # read back. Without it the model timed pin loads alone, and the fast
  # model asked 0.1 ns less input hold than the netlist with its SPEF.
  set spef $handoff/${design}_$corner.spef
  if {$stage in {place cts}} {
    estimate_parasitics -placement -spef_file $spef
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set scale [dict get $wire_cap_scale $corner]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    file delete $spef
    write_spef $spef
  }
  if {![file exists $spef]} { utl::error FLW 132 "no parasitics written for $corner" }
  if {$stage ni {place cts}} { read_spef $spef }

  # The arcs count from the clock pin, so they hold the tree's insertion
  # delay and no source latency.
  set_clock_latency -source 0 [all_clocks]
  source scripts/handoff/timing_model.tcl
  write_derated_timing_model ${design}_$corner $design $handoff/${design}_$corner.lib
}

# Constraints of one mode with every value resolved
# All three corners and their parasitics are loaded, so each port budget
# counts from the register nearest the mean clock arrival at every corner.
if {$view eq "mode"} {
  set mode $::env(MODE)
  set corners {slow typ fast}
  read_views_liberty $corners
  read_db $build/$stage.odb
  foreach corner $corners {
    read_spef -corner $corner $handoff/${design}_$corner.spef
  }
  read_checked_sdc constraints/$level.sdc
  write_sdc -no_timestamp $handoff/${design}_$mode.sdc
}

# Abstract and netlist
if {$view eq "abstract"} {
  read_views_liberty slow
  read_db $build/$stage.odb
  write_verilog $handoff/$design.v

  if {$level eq "rake_finger"} {
    source flow/lib/abstract.tcl
    write_partition_abstract $handoff/$design.lef
  } else {
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  }
}
