# Spare cells of a database against the clusters that the flow adds
# openroad -no_init -exit scripts/check_spares.tcl with LEVEL and DATABASE;
# REPORT names a file to which the report is appended, and USED the spares
# that a metal-only ECO has taken, which must be wired and are not counted.

set level $::env(LEVEL)
set database $::env(DATABASE)
set build [file dirname $database]
set distance_limit 110.0
set used [expr {[info exists ::env(USED)] ? $::env(USED) : {}}]
set failures 0
set lines {}

proc fail {message} {
  puts "FAIL $message"
  lappend ::lines "FAIL $message"
  incr ::failures
}
proc note {message} {
  lappend ::lines $message
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

if {![file exists $database]} {
  puts "check_spares $level: FAIL, $database missing"
  exit 1
}
source flow/$level/setup.tcl
source flow/lib/spares.tcl

# Liberty for the registers, then the database
set library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $library
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
note "spare cells of $level in $database"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# Expected clusters
set clusters [spare_clusters]
if {![llength $clusters]} {
  puts "check_spares $level: FAIL, no spare clusters in the settings of $level"
  exit 1
}
set expected {}
foreach {cluster kind x y} $clusters {
  dict set expected [spare_name $cluster tie] $cluster
  foreach cell [dict get $spare_kinds $kind] {
    dict set expected [spare_name $cluster $cell] $cluster
  }
}

# Each cluster: tie, tie net, spares
set cell_counts {}
set placed_clusters {}
foreach {cluster kind x y} $clusters {
  set net_name spare_${cluster}_low
  set low [$block findNet $net_name]
  if {$low eq "NULL"} {
    fail "$cluster: tie net $net_name is missing"
  } elseif {![$low isDoNotTouch]} {
    fail "$cluster: tie net $net_name is not dont_touch"
  }

  set members [list tie sg13g2_tielo]
  foreach cell [dict get $spare_kinds $kind] { lappend members $cell sg13g2_$cell }
  set cells {}
  foreach {cell master} $members {
    set name [spare_name $cluster $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "$name is missing"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      fail "$name is a [[$inst getMaster] getName], not a $master"
      continue
    }
    if {$name in $used} {
      set wired 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || $net eq $low)} {
          fail "$name is listed as used, but [[$iterm getMTerm] getName] is [expr {$net eq "NULL" ? "open" : "on $net_name"}]"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} { set wired 1 }
      }
      if {!$wired} { fail "$name is listed as used, but its output drives nothing" }
      note "$name used by the ECO, left out of the count"
      continue
    }
    dict incr cell_counts $master
    if {![$inst isPlaced]} {
      fail "$name is not placed ([$inst getPlacementStatus])"
    } else {
      lappend cells $inst
    }
    set flop [string match sg13g2_sdf* $master]
    if {!$flop && ![$inst isDoNotTouch]} { fail "$name is not dont_touch" }

    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$cell eq "tie"} {
        if {[$iterm isOutputSignal] && ($net eq "NULL" || $net ne $low)} {
          fail "$name/$pin does not drive $net_name"
        }
        continue
      }
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          fail "$name/$pin is open"
        } elseif {$low eq "NULL" || $net ne $low} {
          fail "$name/$pin is on [$net getName], not on $net_name"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads} { fail "$name/$pin drives $loads pins on [$net getName]" }
      }
    }
  }

  # Nothing but this cluster's spares on the tie net
  if {$low ne "NULL"} {
    foreach iterm [$low getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $expected $name] || [dict get $expected $name] ne $cluster} {
        fail "$net_name reaches $name/[[$iterm getMTerm] getName], which is not a spare of $cluster"
      }
    }
    if {[llength [$low getBTerms]]} { fail "$net_name reaches a port" }
  }

  # Legalised place, the mean of the cells' centres
  if {[llength $cells]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
      lassign [centre $inst] cell_x cell_y
      set sum_x [expr {$sum_x + $cell_x}]
      set sum_y [expr {$sum_y + $cell_y}]
    }
    set place_x [expr {$sum_x / [llength $cells]}]
    set place_y [expr {$sum_y / [llength $cells]}]
    lappend placed_clusters $cluster $place_x $place_y
    note [format "cluster %-5s kind %s at (%.1f, %.1f) um, %.1f um from its target (%.1f, %.1f), %d cells, tie net %s" \
      $cluster $kind $place_x $place_y [expr {hypot($place_x - $x, $place_y - $y)}] $x $y [llength $cells] $net_name]
  } else {
    note [format "cluster %-5s kind %s not placed, target (%.1f, %.1f), tie net %s" $cluster $kind $x $y $net_name]
  }
}

# Spare names that no cluster of the settings gives
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || $name in $used} continue
  incr spares
  if {![dict exists $expected $name]} { fail "$name is not a spare of the settings' clusters" }
}

# Counts
note "spare cells by type"
foreach master [lsort [dict keys $cell_counts]] {
  note [format "  %-18s %4d" $master [dict get $cell_counts $master]]
}
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
  incr logic
}
note [format "logic cells %d with spares, %d without (%d spare cells and ties in %d clusters, %.2f%%)" \
  $logic [expr {$logic - $spares}] $spares [expr {[llength $clusters] / 4}] [expr {100.0 * $spares / $logic}]]

# Registers to their nearest cluster, straight line from the register's centre
# to the cluster's legalised place
set registers 0
set spare_registers 0
set worst -1.0
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_registers
    continue
  }
  incr registers
  lassign [centre $inst] register_x register_y
  set nearest ""
  set distance 0.0
  foreach {cluster place_x place_y} $placed_clusters {
    set d [expr {hypot($register_x - $place_x, $register_y - $place_y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $cluster
      set distance $d
    }
  }
  if {$nearest ne "" && $distance > $worst} {
    set worst $distance
    set worst_register [$inst getName]
    set worst_place [list $register_x $register_y]
    set worst_cluster $nearest
  }
}
if {$registers == 0} {
  fail "no register found in $database"
} elseif {$worst < 0} {
  fail "no placed cluster to measure the registers against"
} else {
  note [format "registers %d (spare flops %d left out), farthest from a cluster %s at (%.1f, %.1f) um, %.1f um from %s (limit %.0f um)" \
    $registers $spare_registers $worst_register {*}$worst_place $worst $worst_cluster $distance_limit]
  if {$worst > $distance_limit} {
    fail [format "register %s is %.1f um from its nearest cluster %s, over %.0f um" \
      $worst_register $worst $worst_cluster $distance_limit]
  }
}

# Report
set verdict [expr {$failures ? "FAIL, $failures findings" : "pass"}]
note "check_spares $level: $verdict"
if {[info exists ::env(REPORT)]} {
  file mkdir [file dirname $::env(REPORT)]
  set handle [open $::env(REPORT) a]
  puts $handle [join $lines "\n"]
  puts $handle ""
  close $handle
}
# With a report file, the clusters and types stay in it.
foreach line $lines {
  if {[string match "FAIL *" $line]} continue
  if {[info exists ::env(REPORT)] && [regexp {^(cluster |  sg13g2_)} $line]} continue
  puts $line
}
if {[info exists ::env(REPORT)]} { puts "report in $::env(REPORT)" }
exit [expr {$failures ? 1 : 0}]
