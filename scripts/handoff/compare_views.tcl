# Worst difference between model and netlist for each port group (tclsh)
# Usage: tclsh compare_views.tcl TABLE LIMIT_PS HEADER MEASUREMENT...
lassign $argv table limit header
set files [lrange $argv 3 end]
set failures {}

proc fail {reason} {
  lappend ::failures $reason
}

# {level corner side} -> {key -> {compared value}}
set sides {}
foreach file $files {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file missing or empty"
    continue
  }
  set handle [open $file]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[catch {llength $line} count] || $count != 9
        || ![string is double -strict [lindex $line 7]] || ![string is double -strict [lindex $line 8]]} {
      fail "$file: line not understood: $line"
      continue
    }
    lassign $line level corner side port quantity clock_edge edge compared value
    dict set sides [list $level $corner] $side [list $port $quantity $clock_edge $edge] [list $compared $value]
  }
  close $handle
}

# Slack that the model gives less that of the netlist, in ps: a positive
# figure is a model more optimistic than its netlist.
proc optimism {quantity netlist model} {
  switch $quantity {
    output_max { set difference [expr {$netlist - $model}] }
    output_min { set difference [expr {$model - $netlist}] }
    default { set difference [expr {$model - $netlist}] }
  }
  return [expr {1000.0 * $difference}]
}

set rows {}
set bits {}
set worst ""
foreach pair [lsort [dict keys $sides]] {
  lassign $pair level corner
  foreach side {netlist model} {
    if {![dict exists $sides $pair $side]} { fail "$level $corner: no $side measurement" }
  }
  if {![dict exists $sides $pair netlist] || ![dict exists $sides $pair model]} continue
  set netlist [dict get $sides $pair netlist]
  set model [dict get $sides $pair model]
  dict for {key result} $model {
    if {![dict exists $netlist $key]} { fail "$level $corner: the model has $key, the netlist not" }
  }
  set groups {}
  dict for {key result} $netlist {
    lassign $key port quantity clock_edge edge
    if {![dict exists $model $key]} {
      fail "$level $corner: the netlist has $key, the model not"
      continue
    }
    set difference [optimism $quantity [lindex $result 0] [lindex [dict get $model $key] 0]]
    regsub {\[\d+\]$} $port {} group
    set group_key [list $group $quantity]
    dict lappend bits $level,$corner,$group_key $port
    if {![dict exists $groups $group_key] || abs($difference) > abs([lindex [dict get $groups $group_key] 0])} {
      dict set groups $group_key [list $difference "$port $clock_edge $edge" \
        [lindex $result 1] [lindex [dict get $model $key] 1]]
    }
  }
  foreach group_key [lsort [dict keys $groups]] {
    lassign [dict get $groups $group_key] difference where netlist_value model_value
    set count [llength [lsort -unique [dict get $bits $level,$corner,$group_key]]]
    lappend rows [list $level $corner {*}$group_key $count $difference $where $netlist_value $model_value]
    if {abs($difference) > $limit} {
      fail [format "%s %s %s %s: %+.1f ps at %s" $level $corner {*}$group_key $difference $where]
    }
    if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
      set worst [list $difference "$level $corner [join $group_key { }], $where"]
    }
  }
}
if {$worst eq ""} { fail "nothing compared" }

set handle [open $table w]
puts $handle $header
puts $handle "Optimism: the model's slack less the netlist's, in ps (positive: the model is optimistic)."
puts $handle "Values: Liberty-style setup and hold constraints, and output arrivals after the clock edge, in ns."
puts $handle [format "%-11s %-4s %-12s %-10s %4s %9s  %-30s %9s %9s" level corner group quantity bits optimism \
  "worst at (port, clock edge, edge)" netlist model]
foreach row $rows {
  lassign $row level corner group quantity count difference where netlist_value model_value
  puts $handle [format "%-11s %-4s %-12s %-10s %4d %+9.1f  %-30s %9.4f %9.4f" $level $corner $group $quantity \
    $count $difference $where $netlist_value $model_value]
}
foreach reason $failures { puts $handle "FAIL $reason" }
close $handle

foreach reason [lrange $failures 0 19] { puts "FAIL $reason" }
if {[llength $failures]} {
  puts "views-correlate: FAIL, [llength $failures] findings against $limit ps, see $table"
  exit 1
}
puts [format "views-correlate: PASS, %d groups within %s ps, worst %+.1f ps (%s), see %s" \
  [llength $rows] $limit {*}$worst $table]
