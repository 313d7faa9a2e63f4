# Metal-only ECO: the patch that scripts/eco/find_patch.py finds, built from
# the released database's spare cells and routed on its own wires
source flow/lib/common.tcl
package require json

set ::clock_tree_built 1
read_views_liberty {slow fast}
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers_for_level

source flow/lib/extract.tcl
source flow/lib/congestion_report.tcl
extract_corners metal_eco_before
report_stage_timing metal_eco_before

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 150 "the patch names $name, which the database lacks" }
  return $inst
}

# A spare is free while every input is on its cluster's tie net and its
# output drives nothing.
proc free_spares {cell} {
  set spares {}
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $cell} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} { set free 0 }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} { lappend spares $inst }
  }
  return $spares
}

proc source_place {source} {
  if {[dict exists $source port]} {
    set bterm [$::block findBTerm [dict get $source port]]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [centre [find_inst [dict get $source inst]]]
}

proc source_net {source} {
  if {[dict exists $source port]} {
    return [[$::block findBTerm [dict get $source port]] getNet]
  }
  set iterm [[find_inst [dict get $source inst]] findITerm [dict get $source pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 151 "no net on [dict get $source inst]/[dict get $source pin]"
  }
  return [$iterm getNet]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Candidates of a point: each patch of the smallest size with, for each of
# its gates, the nearest free spare of its cell, then the second nearest,
# and so on, measured from the pins that the gate reads and drives, cheapest
# first
proc candidates {point used} {
  set load_places {}
  foreach load [dict get $point loads] {
    if {[dict exists $load port]} { utl::error FLW 152 "a patch that drives a port is not supported" }
    lappend load_places [centre [find_inst [dict get $load inst]]]
  }
  set found {}
  foreach option [dict get $point patches] {
    set ranked {}
    foreach gate $option {
      set places $load_places
      dict for {pin source} [dict get $gate inputs] {
        if {![dict exists $source gate]} { lappend places [source_place $source] }
      }
      set lengths {}
      foreach spare [free_spares [dict get $gate cell]] {
        if {$spare in $used} continue
        set length 0
        foreach place $places { incr length [distance [centre $spare] $place] }
        lappend lengths [list $spare $length]
      }
      lappend ranked [lsort -integer -index 1 $lengths]
    }
    for {set rank 0} {$rank < 4} {incr rank} {
      set spares {}
      set cost 0
      foreach choices $ranked {
        set choice [lindex $choices $rank]
        if {$choice eq {} || [lindex $choice 0] in $spares} { set spares {}; break }
        lappend spares [lindex $choice 0]
        incr cost [lindex $choice 1]
      }
      if {[llength $spares]} { lappend found [list $cost $option $spares] }
    }
  }
  return [lsort -integer -index 0 $found]
}

# Rewiring of one candidate, and its undoing. The spares and their tie nets
# are held from repair, so the hold is lifted for the rewiring and set again
# after it.
proc apply_candidate {point option spares} {
  set change [dict create touched {} inputs {} loads {} nets {} spares $spares]
  set outputs {}
  foreach gate $option spare $spares {
    $spare setDoNotTouch 0
    set output_net [odb::dbNet_create $::block [dict get $point patched_net]_eco[llength $outputs]]
    lappend outputs $output_net
    dict lappend change nets $output_net
    dict set change touched [$output_net getName] $output_net
    dict for {pin source} [dict get $gate inputs] {
      if {[dict exists $source gate]} {
        set net [lindex $outputs [dict get $source gate]]
      } else {
        set net [source_net $source]
      }
      set iterm [$spare findITerm $pin]
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $tie setDoNotTouch 1
      dict lappend change inputs [list $iterm $tie]
      dict set change touched [$tie getName] $tie
      dict set change touched [$net getName] $net
    }
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $output_net }
    }
    $spare setDoNotTouch 1
  }
  set patch_net [lindex $outputs end]
  foreach load [dict get $point loads] {
    set iterm [[find_inst [dict get $load inst]] findITerm [dict get $load pin]]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $patch_net
    dict lappend change loads [list $iterm $old_net]
    dict set change touched [$old_net getName] $old_net
  }
  return $change
}

proc undo_candidate {change} {
  foreach item [dict get $change loads] {
    lassign $item iterm old_net
    $iterm disconnect
    $iterm connect $old_net
  }
  foreach spare [dict get $change spares] { $spare setDoNotTouch 0 }
  foreach item [dict get $change inputs] {
    lassign $item iterm tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tie
    $tie setDoNotTouch 1
  }
  foreach spare [dict get $change spares] {
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    $spare setDoNotTouch 1
  }
  foreach net [dict get $change nets] { odb::dbNet_destroy $net }
}

# Route of the touched nets alone
# The detailed router takes up every net that it routes in a window, and it
# crashed on this database with the other nets held (signal 11 in
# updateDbAccessPoints), so the touched nets are routed in a session of
# their own from a DEF (flow/lib/metal_eco_route.tcl), which takes their
# old wires away first. A route that leaves a violation fails the
# candidate.
proc trial_route {touched trial} {
  write_def $::build/metal_eco_unrouted.def
  set handle [open $::build/metal_eco_touched.txt w]
  puts $handle [join [dict keys $touched] "\n"]
  close $handle
  file delete $::build/metal_eco_routed.def
  set log $::build/metal_eco_route_$trial.log
  set status [catch {exec env DEF=$::build/metal_eco_unrouted.def TOUCHED=$::build/metal_eco_touched.txt \
    ROUTED=$::build/metal_eco_routed.def openroad -no_init -exit flow/lib/metal_eco_route.tcl > $log 2>@1} message]
  if {![file exists $::build/metal_eco_routed.def]} {
    if {[catch {exec grep -q "^metal_eco_route: violations" $log}]} {
      utl::error FLW 159 "the route of the touched nets failed ($message): $log"
    }
    return 0
  }
  return 1
}

set handle [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $handle]]
close $handle

set used {}
set touched [dict create]
set trial 0
foreach point [dict get $patch points] {
  set accepted 0
  foreach candidate [lrange [candidates $point $used] 0 5] {
    lassign $candidate cost option spares
    set change [apply_candidate $point $option $spares]
    set trying [dict merge $touched [dict get $change touched]]
    incr trial
    utl::info FLW 157 "trial $trial, [dict get $point net]: [lmap spare $spares {$spare getName}],\
      [dict size $trying] nets to route"
    if {[trial_route $trying $trial]} {
      set touched $trying
      lappend used {*}$spares
      set accepted 1
      break
    }
    undo_candidate $change
  }
  if {!$accepted} { utl::error FLW 153 "no spares for [dict get $point net] route clean" }
  foreach spare $spares {
    set place [centre $spare]
    utl::info FLW 154 "[dict get $point net]: [[$spare getMaster] getName] [$spare getName] at\
      ([format %.2f [expr {[lindex $place 0] / double($dbu)}]], [format %.2f [expr {[lindex $place 1] / double($dbu)}]]) um"
  }
  foreach item [dict get $change loads] {
    lassign $item iterm old_net
    utl::info FLW 155 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$old_net getName]\
      to [[$iterm getNet] getName]"
  }
}
set handle [open $build/metal_eco.spares w]
puts $handle [join [lmap spare $used {$spare getName}] " "]
close $handle

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 156 "[llength $used] spares used, [dict size $touched] nets routed again: [dict keys $touched]"

# The routed nets' wiring, written into this database's wires
set handle [open $build/metal_eco_routed.def]
set routed [read $handle]
close $handle
set net_lines {}
set inside 0
foreach line [split $routed "\n"] {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != $dbu} {
    utl::error FLW 165 "the routed DEF has $units units a micron, the database $dbu"
  }
  if {[regexp {^NETS \d+ ;} $line]} { set inside 1; continue }
  if {$inside && [regexp {^END NETS} $line]} { set inside 0; continue }
  if {$inside} { lappend net_lines $line }
}
set entries {}
set entry {}
foreach line $net_lines {
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set entry [list $name $line]
  } elseif {$entry ne {}} {
    lset entry 1 "[lindex $entry 1]\n$line"
  }
  if {[regexp {;\s*$} $line] && $entry ne {}} { lappend entries $entry; set entry {} }
}
set found 0
foreach entry $entries {
  if {[dict exists $touched [string map {\\ {}} [lindex $entry 0]]]} { incr found }
}
if {$found != [dict size $touched]} {
  utl::error FLW 160 "the routed DEF holds $found of the [dict size $touched] touched nets"
}

# Each DEF path is encoded as it stands: a layer, then points (with * for
# the coordinate kept), vias and patches.
proc encode_wiring {net text} {
  set tokens [regexp -all -inline {\S+} [lindex [split $text "+"] end]]
  if {[lindex $tokens 0] ne "ROUTED"} { utl::error FLW 163 "[$net getName]: no ROUTED wiring in the routed DEF" }
  set tech [ord::get_db_tech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set index 1
  set new_path 1
  set x 0
  set y 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    incr index
    if {$token eq ";"} break
    if {$token eq "NEW"} { set new_path 1; continue }
    if {$new_path} {
      $encoder newPath [$tech findLayer $token] ROUTED
      set new_path 0
    } elseif {$token eq "("} {
      set values {}
      while {[set token [lindex $tokens $index]] ne ")"} { lappend values $token; incr index }
      incr index
      if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
      if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
      if {[llength $values] == 3} { $encoder addPoint $x $y [lindex $values 2] } else { $encoder addPoint $x $y }
    } elseif {$token eq "RECT"} {
      $encoder addRect {*}[lrange $tokens [expr {$index + 1}] [expr {$index + 4}]]
      incr index 6
    } elseif {[set via [$tech findVia $token]] ne "NULL"} {
      $encoder addTechVia $via
    } elseif {[set via [$::block findVia $token]] ne "NULL"} {
      $encoder addVia $via
    } else {
      utl::error FLW 164 "[$net getName]: cannot encode '$token' of the routed DEF"
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

foreach entry $entries {
  lassign $entry name text
  set name [string map {\\ {}} $name]
  if {[dict exists $touched $name]} { encode_wiring [dict get $touched $name] $text }
}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} { utl::error FLW 161 "$name has no wires after the splice" }
}
check_antennas -report_file $build/metal_eco.antenna.rpt
if {![design_is_routed -verbose]} {
  utl::error FLW 157 "unrouted nets remain after the ECO route"
}

write_db $build/metal_eco.odb
write_def $build/metal_eco.def
write_verilog $build/metal_eco.v

extract_corners metal_eco_after
require_clean_setup
report_stage_timing metal_eco
