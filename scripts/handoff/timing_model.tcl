# Timing model of a level with the constraints' derates in its checks

# write_timing_model times the block with every derate of the session set
# aside, so its setup and hold arcs hold the nominal tree and data delays.
# A parent derates the model's delay arcs with its own factors, which
# leaves the clock-to-output arcs right, but no derate reaches a check arc,
# and an input's hold at fast came out 0.1 ns short. The check arcs are
# therefore written again from the session's derated paths, by the model's
# own rule: per input edge and clock edge, the largest of data delay less
# clock delay plus setup margin, and of clock delay less data delay plus
# hold margin. Parasitics must be annotated before this is called.
proc write_derated_timing_model {library cell file} {
  write_timing_model -library_name $library -cell_name $cell $file

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source] [get_name $clock]
    }
  }

  # Derated margins: {port related_pin timing_type rise|fall} ns
  set margins {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || [dict exists $clock_ports $name]} continue
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max \
        -group_path_count 1000000 -endpoint_path_count 4] {
        if {![$path_end is_check] && ![$path_end is_path_delay] && ![$path_end is_gated_clock]} continue
        set target [$path_end target_clk]
        if {$target eq "NULL" || $target eq ""} continue
        set start [lindex [get_property $path_end points] 0]
        set data [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - [get_property $start arrival]}]
        # A set_max_delay path that ignores the tree (the top's asynchronous
        # resets) has its bound from the clock pin, so its arc keeps no
        # clock delay. write_timing_model subtracts the tree there too, and
        # the reset arcs came out optimistic by the insertion delay.
        set clock_delay [expr {[$path_end is_path_delay] ? 0.0 : [sta::time_sta_ui [$path_end target_clk_delay]]}]
        set check [sta::time_sta_ui [$path_end margin]]
        if {[$path_end min_max] eq "max"} {
          set role setup
          set margin [expr {$data - $clock_delay + $check}]
        } else {
          set role hold
          set margin [expr {$clock_delay - $data + $check}]
        }
        set clock_edge [expr {[[$path_end target_clk_edge] transition] in {rise ^} ? "rising" : "falling"}]
        foreach source [get_property $target sources] {
          set key [list $name [get_full_name $source] ${role}_$clock_edge $edge]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
    }
  }

  # The model's check values replaced, arc by arc
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set pin ""
  set related ""
  set type ""
  set edge ""
  set replaced {}
  set patched {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
      set edge ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail]
              && [regexp {^(setup|hold)_(rising|falling)$} $type] && $edge ne ""} {
      set key [list $pin $related $type $edge]
      if {![dict exists $margins $key]} {
        utl::error FLW 150 "$file: no derated path for the $type arc of $pin ($edge) from $related"
      }
      set line "$head[format %.5f [dict get $margins $key]]$tail"
      dict set replaced $key 1
      set edge ""
    }
    lappend patched $line
  }
  dict for {key margin} $margins {
    if {![dict exists $replaced $key]} {
      utl::error FLW 151 "$file: a derated path with no arc in the model: $key"
    }
  }
  set handle [open $file w]
  puts -nonewline $handle [join $patched "\n"]
  close $handle
  utl::info FLW 152 "$file: [dict size $replaced] check values derated"
}
