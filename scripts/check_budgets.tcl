# Partition port budgets against rake_top's flat timing, one mode and corner (sta)
set corner $::env(CORNER)
set mode $::env(MODE)
set flat $::env(FLAT)
set report $::env(REPORT)
source $::env(BUDGETS)
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL $reason"
}

proc ns {seconds} {
  sta::time_sta_ui $seconds
}

# Liberty of this corner and both netlists
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set sram_masters [apply {{} { source flow/rake_finger/setup.tcl; return $sram_masters }}]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $sram_views/lib/${master}_$sram_corner.lib
}
read_verilog $flat/rake_finger.v
read_verilog $flat/rake_top.v
if {[catch {link_design rake_top} message] || ![sta::network_is_linked]} {
  fail "rake_top does not link: $message"
  exit 1
}
set copies [get_cells -filter "ref_name == rake_finger" *]
if {![llength $copies]} {
  fail "no rake_finger instance in rake_top"
  exit 1
}

# Parasitics
# The SDC's set_load needs a second read of the top's SPEF, which leaves each
# boundary net with the top's half only, so the copies' SPEFs are read again
# after it.
proc read_parasitics {} {
  read_spef $::flat/rake_top_$::corner.spef
  foreach copy $::copies {
    read_spef -path [get_name $copy] $::flat/rake_finger_$::corner.spef
  }
}
if {[catch read_parasitics message]} {
  fail "parasitics: $message"
  exit 1
}
set ::clock_tree_built 1
if {[catch {read_sdc constraints/rake_top.sdc} message]} {
  fail "constraints/rake_top.sdc: $message"
  exit 1
}
set_propagated_clock [all_clocks]
read_parasitics

# Every loaded driver annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "could not read report_parasitic_annotation"
} elseif {$partial} {
  fail "$partial drivers without both levels' parasitics"
}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "whole" : "partial"}]
  } elseif {$section eq "whole" && [regexp {^ +(\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      fail "report_parasitic_annotation names $name, which is no pin"
    } elseif {[$pin net] ne "NULL" && [llength [sta::net_load_pins [$pin net]]]} {
      fail "loaded driver $name has no parasitics"
    }
  }
}

# Period and uncertainty as the constraints give them
set clock [get_clocks clk]
set period [get_property $clock period]
write_sdc -no_timestamp $report.sdc
set handle [open $report.sdc]
set constraints [read $handle]
close $handle
foreach side {setup hold} {
  if {![regexp "set_clock_uncertainty -$side (\\S+) clk\n" $constraints -> uncertainty($side)]} {
    fail "no $side uncertainty on clk"
    set uncertainty($side) 0.0
  }
}

# Mean clock arrival at each copy's registers, midway between early and late
set sums {}
dict for {pin corners} [dict get [::clock_arrival::latencies $sram_masters] clk] {
  if {[regexp {^(u_finger\d+)/} [get_full_name $pin] -> copy]} {
    dict lappend sums $copy [lindex $corners 1]
  }
}
foreach copy $copies {
  set name [get_name $copy]
  if {![dict exists $sums $name]} {
    fail "no clocked register in $name"
    exit 1
  }
  set values [dict get $sums $name]
  set mean($name) [ns [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Leaf pins of the net at a partition pin, by side and role
proc leaves {pin copy} {
  set found {inside_driver {} inside_load {} outside_driver {} outside_load {}}
  if {[$pin net] eq "NULL"} { return $found }
  set pins [[$pin net] connected_pin_iterator]
  while {[$pins has_next]} {
    set leaf [$pins next]
    if {[sta::Pin_is_hierarchical $leaf]} continue
    set side [expr {[string match $copy/* [get_full_name $leaf]] ? "inside" : "outside"}]
    if {[$leaf is_driver]} { dict lappend found ${side}_driver $leaf }
    if {[$leaf is_load]} { dict lappend found ${side}_load $leaf }
  }
  $pins finish
  return $found
}

proc carries_clock {leaf} {
  foreach pin [concat {*}[dict values $leaf]] {
    if {[sta::is_clock $pin]} { return 1 }
  }
  return 0
}

# Data arrivals and required times of clk at pins, ns, over both transitions
proc times {pins side} {
  set arrivals {}
  set requireds {}
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ clk [v^] } [$path tag]] || [string match "*(clock*" [$path tag]]} continue
          lappend arrivals [ns [$path arrival]]
          if {abs([$path required]) < 1.0} { lappend requireds [ns [$path required]] }
        }
        $paths finish
      }
    }
  }
  return [list $arrivals $requireds]
}

# The budget that binds a port: the first named entry that matches, else "*"
proc budget {port direction} {
  foreach entry [dict get $::budgets $::mode $direction] {
    lassign $entry pattern low high
    if {[string match $pattern $port]} { return [list $low $high] }
  }
  return {}
}

# Each pin's figure against its budget. The boundary net's own wire counts
# against the pin: outputs are required at the partition's driver for setup
# and at the top's loads for hold, and inputs arrive at the partition's loads
# for setup and leave the top's driver for hold.
sta::find_requireds
set check [dict get {slow setup fast hold} $corner]
set handle [open $report.rpt w]
puts $handle "port budgets of rake_finger in rake_top, mode $mode, corner $corner, $check"
puts $handle "period [format %.4f $period] ns, uncertainty setup $uncertainty(setup) ns, hold $uncertainty(hold) ns"
puts $handle [format "%-10s %-22s %-7s %9s %9s %9s" copy pin kind figure budget margin]
set worst {}
set counts {pins 0 misses 0 constant 0 clock 0 unloaded 0}
foreach copy $copies {
  set name [get_name $copy]
  set mean_arrival $mean($name)
  puts "$name mean clock arrival [format %.3f $mean_arrival] ns"
  foreach pin [get_pins $name/*] {
    set port [get_name $pin]
    set direction [get_property $pin direction]
    set group [regsub {\[\d+\]$} $port ""]
    set leaf [leaves $pin $name]
    set drivers [concat [dict get $leaf inside_driver] [dict get $leaf outside_driver]]
    if {[carries_clock $leaf]} {
      dict incr counts clock
      puts $handle [format "%-10s %-22s %-7s carries a clock" $name $port $direction]
      continue
    }
    if {[llength $drivers] == 1 && [sta::pin_sim_logic_value [lindex $drivers 0]] in {0 1}} {
      dict incr counts constant
      puts $handle [format "%-10s %-22s %-7s constant %s" $name $port $direction \
        [sta::pin_sim_logic_value [lindex $drivers 0]]]
      continue
    }
    # A pin whose far side loads nothing has no path to budget.
    set far_loads [dict get $leaf [expr {$direction eq "output" ? "outside_load" : "inside_load"}]]
    if {![llength $far_loads]} {
      dict incr counts unloaded
      puts $handle [format "%-10s %-22s %-7s unloaded" $name $port $direction]
      continue
    }
    dict incr counts pins
    set limits [budget $port $direction]
    set figure ""
    if {$direction eq "output" && $check eq "setup"} {
      set required [lindex [times [dict get $leaf inside_driver] max] 1]
      if {[llength $required]} {
        set figure [expr {$mean_arrival + $period - $uncertainty(setup) - [tcl::mathfunc::min {*}$required]}]
      }
    } elseif {$direction eq "output"} {
      set required [lindex [times [dict get $leaf outside_load] min] 1]
      if {[llength $required]} {
        set figure [expr {$mean_arrival + $uncertainty(hold) - [tcl::mathfunc::max {*}$required]}]
      }
    } elseif {$check eq "setup"} {
      set arrival [lindex [times [dict get $leaf inside_load] max] 0]
      if {[llength $arrival]} { set figure [expr {[tcl::mathfunc::max {*}$arrival] - $mean_arrival}] }
    } else {
      set arrival [lindex [times [dict get $leaf outside_driver] min] 0]
      if {[llength $arrival]} { set figure [expr {[tcl::mathfunc::min {*}$arrival] - $mean_arrival}] }
    }
    if {![llength $limits]} {
      fail "$name/$port: no $direction budget in $mode"
      continue
    }
    if {$figure eq ""} {
      fail "$name/$port: no [expr {$direction eq "output" ? "required time" : "arrival"}] of clk data for $check"
      dict incr counts misses
      continue
    }
    lassign $limits low high
    set margin [expr {$check eq "setup" ? $high - $figure : $figure - $low}]
    set limit [expr {$check eq "setup" ? $high : $low}]
    puts $handle [format "%-10s %-22s %-7s %9.3f %9.3f %9.3f%s" $name $port $direction $figure $limit $margin \
      [expr {$margin < 0 ? "  MISS" : ""}]]
    if {$margin < 0} {
      dict incr counts misses
      lappend ::failures "$name/$port"
      puts "MISS $name/$port $direction $check [format "%.3f ns against %.3f, margin %.3f" $figure $limit $margin]"
    }
    if {![dict exists $worst $group $name] || $margin < [lindex [dict get $worst $group $name] 0]} {
      dict set worst $group $name [list $margin $port]
    }
  }
}

# Worst margin of each port group in each copy
set table [format "%-16s" group]
foreach copy $copies { append table [format " %10s" [get_name $copy]] }
foreach group [lsort [dict keys $worst]] {
  append table [format "\n%-16s" $group]
  foreach copy $copies {
    set margin -
    if {[dict exists $worst $group [get_name $copy]]} {
      set margin [format %.3f [lindex [dict get $worst $group [get_name $copy]] 0]]
    }
    append table [format " %10s" $margin]
  }
}
puts $handle "\nworst margin of each port group, ns (- where no pin was timed)\n$table"
set groups_handle [open ${report}_groups.txt w]
puts $groups_handle "$mode $corner, $check: worst margin of each port group, ns (- where no pin was timed)\n$table"
close $groups_handle

set worst_margin ""
dict for {group copies_worst} $worst {
  dict for {copy entry} $copies_worst {
    if {$worst_margin eq "" || [lindex $entry 0] < $worst_margin} {
      set worst_margin [lindex $entry 0]
      set worst_pin $copy/[lindex $entry 1]
    }
  }
}
if {$worst_margin eq ""} {
  fail "no partition pin with a budget was timed"
  set worst_margin nan
  set worst_pin none
}
set line [format "budgets %s %s: %s, worst margin %.3f ns at %s, %d of %d pins miss, %d constant, %d clock, %d unloaded, %s" \
  $mode $corner $check $worst_margin $worst_pin [dict get $counts misses] [dict get $counts pins] \
  [dict get $counts constant] [dict get $counts clock] [dict get $counts unloaded] \
  [expr {[llength $failures] ? "FAIL" : "pass"}]]
puts $handle $line
close $handle
puts $line
exit [expr {[llength $failures] ? 1 : 0}]
