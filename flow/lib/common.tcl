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
  set ::loaded_corners $corners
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
  fitted_wire_rc
}

# The platform's wire values underrate the level's routed wires (Metal5
# holds 2.3 times its value at the partition) and overrate their resistance,
# so every estimate from placement on uses the values fitted to the level's
# last extraction (flow/LEVEL/setup.tcl). Those are nominal; sign-off's
# timing reads the extraction with capacitance 12% up at slow and 12% down
# at fast, so each corner's estimate is scaled the same way.
set wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}
proc fitted_wire_rc {} {
  foreach corner $::loaded_corners {
    set scale [dict get $::wire_cap_scale $corner]
    foreach {layer values} $::fitted_layer_rc {
      lassign $values resistance capacitance
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    foreach {cut resistance} $::fitted_via_rc {
      set_layer_rc -corner $corner -via $cut -resistance $resistance
    }
    lassign $::fitted_wire_rc resistance capacitance
    set capacitance [expr {$capacitance * $scale}]
    set_wire_rc -corner $corner -signal -resistance $resistance -capacitance $capacitance
    set_wire_rc -corner $corner -clock -resistance $resistance -capacitance $capacitance
  }
}

# Electrical repair ahead of route: the level's slew bound, tighter than the
# kit's 2.5 ns, and at placement a maximum wire length, make long nets get
# strong drivers or repeaters while the paths still have room for them. On
# global routes the length bound is left out: it found 266 detoured nets
# there, and their 283 repeaters overflowed the partition's incremental
# route (GRT-0232).
proc repair_design_bounded {{length_bound 1}} {
  set_max_transition $::repair_max_slew [current_design]
  set length_args {}
  if {$length_bound} { set length_args [list -max_wire_length $::repair_max_wire_length] }
  with_test_inputs_free {
    repair_design {*}$length_args -verbose
  }
}

# scan_en and test_mode reach every scan flop, but both modes hold them
# constant by case analysis, so buffer_ports and repair_design would leave
# them unbuffered. Their buffers are built with the case analysis lifted.
proc with_test_inputs_free {script} {
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  uplevel 1 $script
  set_case_analysis [expr {$::env(MODE) eq "shift" ? 1 : 0}] $ports
}

# repair_timing sometimes strings a dozen rebuffer cells in series on one
# path and then fails on it. Such chains are taken out before the next
# repair. remove_buffers with no names would strip every buffer.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [$::block getInsts] {
    if {![string match "rebuffer*" [$inst getName]] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] != 2 || [llength [$output getBTerms]]} { continue }
    foreach iterm [$output getITerms] {
      set sink [$iterm getInst]
      if {$sink ne $inst && [string match "rebuffer*" [$sink getName]]} {
        lappend chained [$inst getName] [$sink getName]
      }
    }
  }
  set chained [lsort -unique $chained]
  utl::info FLW 54 "[llength $chained] rebuffer cells in chains removed"
  if {[llength $chained]} { remove_buffers {*}$chained }
}

# Every endpoint constrained, every register clocked but the spare flops,
# whose clock pins are tied low
proc require_clean_setup {} {
  sta::redirect_string_begin
  check_setup -verbose
  set output [sta::redirect_string_end]
  set kept {}
  set spares 0
  set in_unclocked 0
  foreach line [split $output "\n"] {
    if {[regexp {^Warning: There (are|is) \d+ unclocked register} $line]} {
      set in_unclocked 1
      set header $line
      set listed {}
      continue
    }
    if {$in_unclocked && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {[string match spare_* $pin]} { incr spares } else { lappend listed $line }
      continue
    }
    if {$in_unclocked} {
      if {[llength $listed]} { lappend kept $header {*}$listed }
      set in_unclocked 0
    }
    lappend kept $line
  }
  if {$in_unclocked && [llength $listed]} { lappend kept $header {*}$listed }
  set output [join $kept "\n"]
  if {[string trim $output] ne ""} {
    puts $output
    utl::error FLW 4 "check_setup is not clean"
  }
  if {$spares} { utl::info FLW 141 "$spares spare flop clock pins left unclocked" }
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
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -digits 3 \
    -format end > $::build/$stage.endpoints.rpt
  set file $::build/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $file
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded >> $file
  report_tns >> $file
  report_wns >> $file
  report_worst_slack -max >> $file
  set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated" : "ideal"}]
  foreach scene [sta::scenes] {
    set scene [sta::find_scene $scene]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set line "$stage $scene: setup worst slack [format %.3f $worst] ns, tns [format %.2f $total] ns,\
      hold worst slack [format %.3f $hold] ns ($clocks clocks)"
    puts $line
    set handle [open $file a]
    puts $handle $line
    close $handle
  }
}

# Hold buffers that repair added, and how many of them drive a macro pin
proc report_hold_buffers {stage} {
  set total 0
  set at_macros 0
  foreach inst [$::block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    set net [[lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] \
      {expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? $iterm : ""}}] {}] 0] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { incr at_macros; break }
    }
  }
  puts "$stage: $total hold buffers, $at_macros of them on macro inputs"
}

# Clock arrival at the registers and at every macro clock pin, by corner.
# Macros are no sinks of the register tree, so they are listed apart.
proc report_clock_arrivals {stage} {
  set handle [open $::build/$stage.clock.rpt w]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    dict for {corner mean} $means {
      set times {}
      dict for {pin corners} $pins { lappend times [dict get $corners $corner] }
      set line [format "%s %s registers %d mean %.3f min %.3f max %.3f ns" $name $corner \
        [llength $times] [sta::time_sta_ui $mean] \
        [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] \
        [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]]
      puts $line
      puts $handle $line
      foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
          if {![string match -nocase *clk [[$iterm getMTerm] getName]]} continue
          if {[$iterm getNet] eq "NULL"} continue
          set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
          set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
          if {![dict exists $arrival $name $corner]} continue
          set time [sta::time_sta_ui [dict get $arrival $name $corner]]
          set line [format "%s %s %s arrival %.3f ns, %.3f ns against the registers' mean" \
            $name $corner [get_full_name $pin] $time [expr {$time - [sta::time_sta_ui $mean]}]]
          puts $line
          puts $handle $line
        }
      }
    }
  }
  close $handle
}

# Clock skew on the worst setup paths at slow: the launching register's
# clock arrival less the capturing one's. A positive skew costs setup.
proc clock_pin_arrival {pin clock} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival $clock slow]} { return "" }
  return [sta::time_sta_ui [dict get $arrival $clock slow]]
}

proc report_path_skew {stage {count 100}} {
  set handle [open $::build/$stage.clock.rpt a]
  set worst ""
  set paths 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack] {
    # Ports, unclocked ends (the top's set_max_delay paths, on which asking
    # for the capture pin crashed) and clock-gating checks are skipped, and
    # so are a partition's clock pins at the top.
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} continue
    set clock [get_property $path_end endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} continue
    set capture [get_property $path_end endpoint_clock_pin]
    if {$capture eq "" || $capture eq "NULL"} continue
    set capture_cell [get_cells -of_objects $capture]
    if {[string match *lgcp* [get_property $capture_cell ref_name]]} continue
    if {[[[sta::sta_to_db_inst $capture_cell] getMaster] isBlock]} continue
    set clock [get_name $clock]
    # The startpoint is the register's output; its clock pin is the one
    # that the clock reaches.
    set launch_time ""
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
      if {[get_property $pin direction] ne "input"} continue
      set launch_time [clock_pin_arrival $pin $clock]
      if {$launch_time ne ""} { set launch_pin $pin; break }
    }
    set capture_time [clock_pin_arrival $capture $clock]
    if {$launch_time eq "" || $capture_time eq ""} continue
    incr paths
    set skew [expr {$launch_time - $capture_time}]
    set line [format "%s skew %.3f ns, slack %.3f ns: %s (%.3f) to %s (%.3f)" $stage $skew \
      [get_property $path_end slack] [get_full_name $launch_pin] $launch_time \
      [get_full_name $capture] $capture_time]
    if {$worst eq "" || $skew > [lindex $worst 0]} { set worst [list $skew $line] }
  }
  if {$worst eq ""} { utl::error FLW 84 "no register-to-register path among the $count worst" }
  set line "worst launch-after-capture skew of the $paths worst register paths at slow:\
    [lindex $worst 1]"
  puts $line
  puts $handle $line
  close $handle
}

# insert_buffer can give a net the name of the buffer that drives it, which
# neither a Verilog netlist nor the extraction's SPEF can hold, so such nets
# take a suffix.
proc rename_nets_named_after_cells {} {
  set renamed 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$::block findInst $name] ne "NULL"} {
      $net rename "${name}_net"
      incr renamed
    }
  }
  utl::info FLW 53 "$renamed nets named after a cell renamed"
}

# Detailed route, then rounds of antenna diodes where detours left a net
# over the ratio, each followed by a shorter route from the routed state.
# The partition keeps a few markers from about the 13th iteration on (1.5
# min each), so a route stops at 24 iterations unless the level asks for
# more.
proc detailed_route_with_antennas {stage {antenna_rounds 3}} {
  if {![info exists ::route_iterations]} { set ::route_iterations 24 }
  set route_args [list -output_drc $::build/$stage.drc.rpt -output_maze $::build/$stage.maze.log \
    -or_seed 42 -verbose 1]
  detailed_route {*}$route_args -droute_end_iter $::route_iterations
  for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route {*}$route_args -droute_end_iter 8
  }
  check_antennas -report_file $::build/$stage.antenna.rpt
}
