# Shared set-up for every OpenROAD stage

set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)

# Corners as the kit names its Liberty files
set cell_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

# Cells that the kit keeps out of mapping and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

source flow/$level/setup.tcl

proc read_views_lef {} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach master $::sram_masters {
    read_lef $::sram_views/lef/$master.lef
  }
  foreach {master views} $::block_views {
    read_lef $views/$master.lef
  }
}

proc read_views_liberty {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner \
      $::platform/lib/sg13g2_stdcell_[dict get $::cell_corner $corner].lib
    foreach master $::sram_masters {
      read_liberty -corner $corner \
        $::sram_views/lib/${master}_[dict get $::sram_corner $corner].lib
    }
    foreach {master views} $::block_views {
      read_liberty -corner $corner $views/${master}_$corner.lib
    }
  }
}

# A constraint that matches nothing is an error here, not a warning.
proc read_constraints {} {
  if {![info exists ::env(MODE)]} { set ::env(MODE) func }
  sta::redirect_string_begin
  set failed [catch { read_sdc constraints/$::level.sdc } message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} { utl::error FLW 2 "constraints/$::level.sdc: $message" }
  foreach line [split $output "\n"] {
    if {[string match {*not found*} $line]} {
      utl::error FLW 3 "constraints/$::level.sdc matches nothing: $line"
    }
  }
  source $::platform/setRC.tcl
}

# Every endpoint constrained, every register clocked
proc require_clean_setup {} {
  sta::redirect_string_begin
  check_setup -verbose
  set output [sta::redirect_string_end]
  if {[string trim $output] ne ""} {
    puts $output
    utl::error FLW 4 "check_setup is not clean"
  }
}

# A stage starts from the database of the stage before it.
proc load_stage {stage {corners slow}} {
  read_views_liberty $corners
  read_db $::build/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
}

proc set_routing_layers_for_level {} {
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  # Crowding Metal2 slows detailed routing, so it carries the largest share of
  # reserved capacity.
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc report_stage_timing {stage} {
  set file $::build/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $file
  report_tns >> $file
  report_wns >> $file
  report_worst_slack -max >> $file
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "$stage: setup worst slack [format %.3f $worst] ns, tns [format %.2f $total] ns,\
    hold worst slack [format %.3f $hold] ns (ideal clocks)"
}
