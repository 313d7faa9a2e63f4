# Route of a metal-only ECO's touched nets, in a session from the DEF: their
# wires go, and every other routed net is held as special wires
source flow/lib/common.tcl
read_views_lef
read_def $::env(DEF)
set block [ord::get_db_block]
set_routing_layers_for_level
source flow/lib/congestion_report.tcl

set touched [dict create]
set handle [open $::env(TOUCHED)]
foreach name [split [string trim [read $handle]] "\n"] { dict set touched $name 1 }
close $handle
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 166 "touched net $name is not in the DEF" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Held nets
# Each keeps its own wires, and a copy of them as special wires stands for
# them in the routers. Its guides go, since the detailed router stops on a
# guide of a special net (DRT-0218).
set held 0
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set copy [odb::dbSWire_create $net ROUTED]
  set walk [odb::new_dbWirePathItr]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $copy $via $x $y NONE
      } else {
        odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::delete_dbWirePathItr $walk
  $net clearGuides
  $net setSpecial
  incr held
}
utl::info FLW 162 "$held routed nets held, [dict size $touched] to route"

global_route -congestion_report_file [congestion_report [file rootname $::env(ROUTED)].congestion.rpt]
set report [file rootname $::env(ROUTED)].drc.rpt
detailed_route -output_drc $report -or_seed 42 -verbose 1 -droute_end_iter 24
set violations [llength [regexp -all -inline {violation type} [read [set handle [open $report]]]]]
close $handle
if {$violations} {
  puts "metal_eco_route: violations $violations, see $report"
  exit 3
}
write_def $::env(ROUTED)
