# Port timing of one level at one corner, from its netlist or from its model (sta)
set level $::env(LEVEL)
set corner $::env(CORNER)
set side $::env(SIDE)
set folder $::env(FOLDER)
set work $::env(WORK)
set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : ""}]
set prefix $work/${level}_$corner

proc fail {reason} {
  puts "FAIL $::level $::corner $::side: $reason"
  flush stdout
  exit 1
}

proc require {file} {
  if {![file exists $file] || [file size $file] == 0} { fail "$file missing or empty" }
  return $file
}

# SDC commands, where one that fails or names nothing fails the session
proc read_commands {file} {
  sta::redirect_string_begin
  set failed [catch { read_sdc $file } message]
  set output [sta::redirect_string_end]
  if {$failed} { fail "$file: $message" }
  foreach line [split $output "\n"] {
    if {[regexp -nocase {not found|^error|^warning} $line]} { fail "$file: $line" }
  }
}

# Libraries of this corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty [require $platform/lib/sg13g2_stdcell_$cell_corner.lib]
set netlist [require $folder/$level.v]

if {$side eq "netlist"} {
  set handle [open $netlist]
  set masters [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $handle]]]
  close $handle
  foreach master $masters {
    read_liberty [require $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_corner.lib]
  }
  if {$partition ne ""} {
    read_liberty [require $partition/rake_finger_$corner.lib]
  }
  read_verilog $netlist
  if {[catch {link_design $level} message] || ![sta::network_is_linked]} { fail "$level does not link: $message" }

  # Parasitics: a driver without them passes only if nothing loads it
  set spef [require $folder/${level}_$corner.spef]
  sta::redirect_string_begin
  read_spef $spef
  set output [sta::redirect_string_end]
  if {[regexp -line {^Warning.*not found.*$} $output line]} { fail "SPEF names what the netlist lacks: $line" }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no report_parasitic_annotation result"
  }
  if {$partial} { fail "$partial partially unannotated drivers" }
  set loaded 0
  foreach line [split [lindex [regexp -inline {Found \d+ unannotated drivers.*?Found \d+ partially} $annotation] 0] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { fail "unannotated driver $name not in the netlist" }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} { incr loaded; break }
    }
    $pins finish
  }
  if {$loaded} { fail "$loaded loaded drivers without parasitics" }

  # The level's constraints without port delays, drivers and uncertainty.
  # Each port delay gives the clock that its port is measured against.
  set handle [open [require $folder/${level}_func.sdc]]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set kept {}
  set port_only {}
  set input_clocks {}
  set output_clocks {}
  foreach command [split $text "\n"] {
    set word [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    if {$word in {set_input_delay set_output_delay}} {
      if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $command -> clock]
          || ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $command -> port]
          || [string match "*-clock_fall*" $command]} {
        fail "port delay not understood: $command"
      }
      if {$word eq "set_input_delay"} {
        dict set input_clocks $port $clock
      } else {
        dict set output_clocks $port $clock
      }
      continue
    }
    if {$word in {set_driving_cell set_clock_uncertainty set_input_transition}} continue
    lappend kept $command
    if {$word ni {current_design} && ![regexp {get_(pins|cells|nets|lib_cells|lib_pins)} $command]} {
      lappend port_only $command
    }
  }
  if {![dict size $input_clocks] && ![dict size $output_clocks]} { fail "no port delay in ${level}_func.sdc" }
  foreach {name commands} [list netlist $kept model $port_only] {
    set handle [open ${prefix}_$name.sdc w]
    puts $handle [join $commands "\n"]
    close $handle
  }
  set handle [open ${prefix}_ports.tcl w]
  puts $handle [list set input_clocks $input_clocks]
  puts $handle [list set output_clocks $output_clocks]
  close $handle

  # Wrapper around the model cell, with the netlist's ports
  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
      dict lappend buses $bus $index
      dict set directions $bus $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set handle [open ${prefix}_wrapper.v w]
  puts $handle "module ${level}_model ([join [dict keys $buses] {, }]);"
  dict for {name indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $handle "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }]
  puts $handle "  $level model ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle

  read_commands ${prefix}_netlist.sdc
} else {
  read_liberty [require $folder/${level}_$corner.lib]
  read_verilog [require ${prefix}_wrapper.v]
  if {[catch {link_design ${level}_model} message] || ![sta::network_is_linked]} {
    fail "the model wrapper does not link: $message"
  }
  if {[get_property [get_cells model] ref_name] ne $level || [catch {get_lib_cells ${level}_$corner/$level}]} {
    fail "no Liberty cell $level in ${level}_$corner.lib"
  }
  source [require ${prefix}_ports.tcl]
  read_commands [require ${prefix}_model.sdc]
}

# Measurements: one line a port, quantity, clock edge and edge of the port,
# with the slack (checks) or arrival (outputs) and the model-style value
proc ns {seconds} { sta::time_sta_ui $seconds }
set results {}
proc record {port quantity clock_edge edge compared value} {
  set key [list $port $quantity $clock_edge $edge]
  if {[dict exists $::results $key]} {
    set kept [lindex [dict get $::results $key] 0]
    if {$quantity eq "output_max" ? $compared <= $kept : $compared >= $kept} return
  }
  dict set ::results $key [list $compared $value]
}

dict for {port clock} $output_clocks {
  set_output_delay 0 -clock $clock [get_ports $port]
}
dict for {port clock} $output_clocks {
  foreach path_end [find_timing_paths -to [get_ports $port] -path_delay min_max \
    -group_path_count 16 -endpoint_path_count 16] {
    if {![$path_end is_output_delay]} continue
    set arrival [ns [$path_end data_arrival_time]]
    set quantity [expr {[$path_end min_max] eq "max" ? "output_max" : "output_min"}]
    set edge [expr {[$path_end end_transition] in {rise ^} ? "rise" : "fall"}]
    record $port $quantity $clock $edge $arrival $arrival
  }
}

dict for {port clock} $input_clocks {
  set_input_delay 0 -clock $clock [get_ports $port]
}
dict for {port clock} $input_clocks {
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count 4] {
      if {[$path_end is_output_delay]} continue
      set target [$path_end target_clk]
      if {$target eq "NULL" || $target eq ""} continue
      set start [lindex [get_property $path_end points] 0]
      set data [expr {[ns [$path_end data_arrival_time]] - [get_property $start arrival]}]
      set clock_delay [expr {[$path_end is_path_delay] ? 0.0 : [ns [$path_end target_clk_delay]]}]
      set check [ns [$path_end margin]]
      if {[$path_end min_max] eq "max"} {
        set quantity setup
        set value [expr {$data - $clock_delay + $check}]
      } else {
        set quantity hold
        set value [expr {$clock_delay - $data + $check}]
      }
      set clock_edge [get_name $target]_[expr {[[$path_end target_clk_edge] transition] in {rise ^} ? "rise" : "fall"}]
      record $port $quantity $clock_edge $edge [ns [$path_end slack]] $value
    }
  }
}

set handle [open $::env(OUT) w]
dict for {key result} $results {
  puts $handle [list $level $corner $side {*}$key {*}$result]
}
close $handle
puts "measured $level $corner $side: [dict size $results] values"
