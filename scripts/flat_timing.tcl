# Flat timing of rake_top and its partitions at one corner in one mode (sta)
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set withheld [expr {[info exists ::env(WITHHOLD)] ? $::env(WITHHOLD) : ""}]
set path_count 10
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL $reason"
}

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

proc side {pin} {
  if {[regexp {^(u_finger\d+)/} [get_full_name $pin] -> copy]} { return $copy }
  return top
}

set handle [open $report.rpt w]
puts $handle "flat timing, mode $mode, corner $corner"

# Liberty of this corner only, with the SRAMs that the partition's settings name
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set sram_masters [apply {{} { source flow/rake_finger/setup.tcl; return $sram_masters }}]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $sram_views/lib/${master}_$sram_corner.lib
}

# Both netlists, linked at the top
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
sta::redirect_string_begin
set link_failed [catch {link_design rake_top} message]
set output [sta::redirect_string_end]
puts -nonewline $handle $output
if {$link_failed || ![sta::network_is_linked]} {
  fail "rake_top does not link: $message"
  close $handle
  exit 1
}

# Unlinked cells
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ([get_name [$inst cell]])"
  }
}
puts $handle "unlinked instances: [llength $unlinked]"
foreach name [lrange $unlinked 0 49] { puts $handle "  $name" }
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances without a Liberty cell or module, first [lindex $unlinked 0]"
}

# Partition copies
set copies {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  if {[get_name [$child cell]] eq "rake_finger" && ![$child is_leaf]} {
    lappend copies [get_full_name $child]
  }
}
$children finish
puts $handle "partition copies: $copies"
if {![llength $copies]} {
  fail "no rake_finger instance of the partition's netlist in rake_top"
  close $handle
  exit 1
}

# Parasitics, the partition's once for every copy. A SPEF node that names
# no pin of the netlist is dropped with a warning, so each one counts.
proc read_parasitics {spef args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $spef} message]
  set output [sta::redirect_string_end]
  if {$failed} { fail "read_spef $spef: $message" }
  return [regexp -all -inline -line {^Warning.* not found\.$} $output]
}

set top_spef $::env(TOP_SPEF)
set partition_spef $::env(PARTITION_SPEF)
set misses {}
if {[file exists $top_spef]} {
  lappend misses {*}[read_parasitics $top_spef]
} else {
  fail "no parasitics of rake_top ($top_spef)"
}
if {![file exists $partition_spef]} {
  fail "no parasitics of rake_finger ($partition_spef)"
}
foreach copy $copies {
  if {$copy eq $withheld} {
    puts $handle "parasitics of $copy withheld"
  } elseif {[file exists $partition_spef]} {
    lappend misses {*}[read_parasitics $partition_spef -path $copy]
  }
}
puts $handle "SPEF references to nothing in the netlist: [llength $misses]"
foreach line [lrange $misses 0 19] { puts $handle "  $line" }
if {[llength $misses]} {
  fail "[llength $misses] SPEF references to nothing in the netlist, first: [lindex $misses 0]"
}

# A driver without parasitics passes only if nothing loads it. One that is
# partly annotated is listed with its unannotated loads below it, and counts
# for the partition copy on either side.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unloaded 0
set unexplained {}
set unread {}
set sides {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    set section whole
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
    continue
  }
  if {![regexp {^( +)(\S+)$} $line -> indent name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $section eq ""} {
    lappend unread $name
  } elseif {$section eq "partial"} {
    if {[string length $indent] == 1} {
      lappend unexplained $name
      set driver $name
      dict set sides $driver [side $pin]
    } elseif {[dict get $sides $driver] eq "top"} {
      dict set sides $driver [side $pin]
    }
  } else {
    set loads 0
    if {[$pin net] ne "NULL"} {
      set connected [[$pin net] connected_pin_iterator]
      while {[$connected has_next]} {
        if {[[$connected next] is_load]} { incr loads }
      }
      $connected finish
    }
    if {$loads} {
      lappend unexplained $name
      dict set sides $name [side $pin]
    } else {
      incr unloaded
    }
  }
}
if {$section ne "partial" || [llength $unread]} {
  fail "could not read report_parasitic_annotation ([llength $unread] unknown pins)"
} else {
  puts $handle "unannotated drivers: $unannotated, of which $unloaded drive nothing"
  puts $handle "partially unannotated drivers: $partial"
}
foreach name [lrange $unexplained 0 49] { puts $handle "  $name" }
set counts {}
foreach name $unexplained {
  dict incr counts [dict get $sides $name]
}
foreach place [lsort [dict keys $counts]] {
  set level [expr {$place eq "top" ? "rake_top" : $place}]
  fail "[dict get $counts $place] loaded drivers in $level without full parasitics"
}

# Constraints of the mode, with the clock tree in place
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_failed [catch {read_sdc constraints/rake_top.sdc} message]
set output [sta::redirect_string_end]
puts -nonewline $handle $output
if {$sdc_failed} {
  fail "constraints/rake_top.sdc: $message"
}
foreach line [split $output "\n"] {
  if {[string match {*not found*} $line]} {
    fail "constraints/rake_top.sdc matches nothing: $line"
  }
}
set_propagated_clock [all_clocks]
foreach {clock pin} [array get ::clock_arrival::chosen] {
  puts $handle "port budgets count from [lindex [split $clock ,] 1]"
}

# The SDC's set_load comes after the first read, and OpenSTA times a port's
# load wrongly until the top's parasitics are read again. That read leaves
# each boundary net with the top's half alone (u_finger1's bf_re[1] was timed
# without its 47 fF inside the partition), so the partitions' are read again
# after it.
if {[file exists $top_spef]} {
  read_parasitics $top_spef
}
foreach copy $copies {
  if {$copy ne $withheld && [file exists $partition_spef]} {
    read_parasitics $partition_spef -path $copy
  }
}

# Slack between registers
# Port budgets count from the mean clock arrival at the registers. Sign-off
# takes that mean over the top's own registers, since the partitions are
# blocks there, while in this flat netlist the sign-off helper averages the
# partitions' registers too and picks a register inside a partition, about
# 0.05 ns later at fast. Port paths are therefore judged by the top's
# sign-off and only reported here, and the verdict rests on the paths
# between registers and macros.
set registers_from [all_registers -clock_pins]
set registers_to [all_registers -data_pins]
proc worst_between {check} {
  set paths [find_timing_paths -from $::registers_from -to $::registers_to -path_delay $check \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}
proc violations_between {check} {
  set paths [find_timing_paths -from $::registers_from -to $::registers_to -path_delay $check \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  return [llength $paths]
}
set setup [worst_between max]
set hold [worst_between min]
if {$setup eq "" || $hold eq ""} {
  fail "no constrained path between registers"
  set setup 0.0
  set hold 0.0
}
set setup_violations [violations_between max]
set hold_violations [violations_between min]
puts $handle "between registers: setup worst slack [format %.3f $setup] ns, $setup_violations violating endpoints"
puts $handle "between registers: hold worst slack [format %.3f $hold] ns, $hold_violations violating endpoints"
if {$setup < 0} { fail "setup slack [format %.3f $setup] ns" }
if {$hold < 0} { fail "hold slack [format %.3f $hold] ns" }

# Port paths, reported against the flat reference
puts $handle "every path, ports included: setup worst slack [ns [sta::worst_slack_cmd max]] ns,\
  hold worst slack [ns [sta::worst_slack_cmd min]] ns"

# Paths across a partition boundary pass a pin of a partition copy.
set boundary [get_pins -of_objects [get_cells $copies]]
set crossing {}
foreach check {max min} {
  set ends [find_timing_paths -through $boundary -path_delay $check \
    -group_path_count $path_count -sort_by_slack]
  set worst ""
  puts $handle "\nworst [expr {$check eq "max" ? "setup" : "hold"}] paths across a partition boundary"
  puts $handle [format "%9s  %-10s %-10s %s" slack from to path]
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set slack [get_property $end slack]
    if {$worst eq ""} { set worst [format %.3f $slack] }
    puts $handle [format "%9.3f  %-10s %-10s %s -> %s" $slack [side $start] [side $finish] \
      [get_full_name $start] [get_full_name $finish]]
  }
  if {$worst eq ""} {
    fail "no $check path crosses a partition boundary"
    set worst nan
  }
  lappend crossing $worst
}
puts $handle ""
report_checks -through $boundary -path_delay max -group_path_count 2 \
  -format full_clock_expanded -fields {slew cap fanout} > ${report}_paths.rpt
report_checks -through $boundary -path_delay min -group_path_count 2 \
  -format full_clock_expanded -fields {slew cap fanout} >> ${report}_paths.rpt
report_checks -path_delay max -group_path_count 20 -format end >> ${report}_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end >> ${report}_paths.rpt

lassign $crossing crossing_setup crossing_hold
set line [format "flat %s %s: setup %s ns (%d violating), hold %s ns (%d violating),\
  across partitions setup %s ns, hold %s ns, %s" $mode $corner [format %.3f $setup] $setup_violations \
  [format %.3f $hold] $hold_violations $crossing_setup $crossing_hold \
  [expr {[llength $failures] ? "FAIL" : "pass"}]]
puts $handle $line
close $handle
puts $line
exit [expr {[llength $failures] ? 1 : 0}]
