# Shift lengths of each chain from the flow's chain lists, for the scan shift bench
# tclsh chain_lengths.tcl LENGTHS CHAIN_LIST [PARTITION_CHAIN_LIST]

proc fail {message} {
  puts "chain lengths: FAIL, $message"
  exit 1
}

# chain index -> {header_flops header_lockups elements}
proc read_chains {path} {
  if {[catch {open $path} handle]} { fail "cannot read $path" }
  set chains [dict create]
  set index -1
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \S+ flops (\d+) lockups (\d+)} $line -> index flops lockups]} {
      dict set chains $index [list $flops $lockups {}]
    } elseif {[string trim $line] ne ""} {
      if {$index < 0} { fail "$path: element before the first chain line" }
      set entry [dict get $chains $index]
      lset entry 2 end+1 [string trim $line]
      dict set chains $index $entry
    }
  }
  close $handle
  if {[dict size $chains] == 0} { fail "$path lists no chain" }
  for {set index 0} {$index < [dict size $chains]} {incr index} {
    if {![dict exists $chains $index]} { fail "$path has no chain $index" }
  }
  return $chains
}

# Each chain's element lines must add up to its header.
proc check_counts {path chains} {
  dict for {index entry} $chains {
    lassign $entry flops lockups elements
    set latches [llength [lsearch -all -regexp $elements { lockup$}]]
    set others [expr {[llength $elements] - $latches}]
    if {$latches != $lockups || $others != $flops} {
      fail "$path chain $index: header gives $flops flops and $lockups lockups, the list $others and $latches"
    }
  }
}

lassign $argv lengths_path chain_path partition_path
set chains [read_chains $chain_path]
check_counts $chain_path $chains
set partition_chains {}
if {$partition_path ne ""} {
  set partition_chains [read_chains $partition_path]
  check_counts $partition_path $partition_chains
}

# A lockup latch is open while its clock is low, so it adds no shift clock.
set output [open $lengths_path w]
dict for {index entry} $chains {
  set length 0
  set through ""
  foreach element [lindex $entry 2] {
    if {[string match {* lockup} $element]} continue
    if {[regexp {^(\S+) scan_in\[(\d+)\] scan_out\[(\d+)\]$} $element -> instance chain_in chain_out]} {
      if {$partition_path eq "" || $chain_in != $chain_out || ![dict exists $partition_chains $chain_in]} {
        fail "$chain_path chain $index passes $instance chain $chain_in, which no partition chain list gives"
      }
      set segment [lindex [dict get $partition_chains $chain_in] 0]
      incr length $segment
      append through " through $instance chain $chain_in ($segment)"
    } else {
      incr length
    }
  }
  puts $output [format %x $length]
  puts "chain $index: $length shift clocks$through"
}
close $output
