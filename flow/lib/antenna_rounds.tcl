# Antenna rounds that route only the nets that get a diode
#
# Each round repairs by diodes and routes only the nets that got one, by an
# incremental global route, then detailed route. On the partition, after
# the ECO stage's global route with congestion allowed, repair_antennas' own
# reroute left guides that detailed route refused (DRT-0352, run 49).
proc repair_antennas_incremental {stage rounds} {
  set route_args [list -output_drc $::build/$stage.drc.rpt -or_seed 42 -verbose 1]
  for {set round 0} {$round < $rounds && [check_antennas]} {incr round} {
    set before [dict create]
    foreach inst [$::block getInsts] { dict set before [$inst getName] 1 }
    set report [congestion_report $::build/$stage.antenna_[expr {$round + 1}].congestion.rpt]
    global_route -start_incremental -congestion_report_file $report
    repair_antennas sg13g2_antennanp -ratio_margin 10
    set nets [dict create]
    foreach inst [$::block getInsts] {
      if {[dict exists $before [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
      }
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    utl::info FLW 85 "antenna round [expr {$round + 1}]: [dict size $nets] nets with new diodes routed again"
    global_route -end_incremental -congestion_report_file $report
    detailed_route {*}$route_args -droute_end_iter 8
  }
  check_antennas -report_file $::build/$stage.antenna.rpt
}
