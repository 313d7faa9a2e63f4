# Spare cells for metal-only changes

# Cluster kinds, cycled along each row of clusters so that neighbours
# differ. Each holds an inverter, a buffer, two simple gates, one complex
# gate and a scan flop with reset.
set spare_kinds {
  a {inv_2 buf_2 nand2_1 nor2_1 a21oi_1 mux2_1 sdfrbpq_1}
  b {inv_4 buf_4 and2_1 or2_1 xor2_1 o21ai_1 sdfrbpq_1}
  c {inv_2 buf_2 nand2_1 nor2_1 xnor2_1 mux2_1 sdfrbpq_1}
}

# Cluster centres, in um, from the level's rows of clusters
# (spare_rows: name, x from, x to, y, count).
proc spare_clusters {} {
  set clusters {}
  set row_index 0
  foreach {row x_from x_to y count} $::spare_rows {
    set pitch [expr {($x_to - $x_from) / double($count)}]
    for {set column 0} {$column < $count} {incr column} {
      set kind [lindex [dict keys $::spare_kinds] [expr {($row_index + $column) % 3}]]
      lappend clusters ${row}_$column $kind [expr {$x_from + ($column + 0.5) * $pitch}] $y
    }
    incr row_index
  }
  return $clusters
}

# Instance name of a spare: spare_CLUSTER_CELL, with the cell's name less
# its library prefix; the cluster's tie cell is spare_CLUSTER_tie on the
# net spare_CLUSTER_low.
proc spare_name {cluster cell} { return spare_${cluster}_$cell }

proc add_spare_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set count 0
  foreach {cluster kind x y} [spare_clusters] {
    set low [odb::dbNet_create $block spare_${cluster}_low]
    $low setSigType SIGNAL
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${cluster}_tie]
    [$tie findITerm L_LO] connect $low

    # Gates in one row from the centre, the flop in the row above, and the
    # detailed placer legalises them nearby.
    set cursor [expr {round($x * $dbu)}]
    set row_y [expr {round($y * $dbu)}]
    $tie setLocation $cursor $row_y
    $tie setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$tie getMaster] getWidth]}]
    foreach cell [dict get $::spare_kinds $kind] {
      set master [$db findMaster sg13g2_$cell]
      set inst [odb::dbInst_create $block $master [spare_name $cluster $cell]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      if {[string match sdf* $cell]} {
        $inst setLocation [expr {round($x * $dbu)}] [expr {$row_y + $row_height}]
      } else {
        $inst setLocation $cursor $row_y
        set cursor [expr {$cursor + [$master getWidth]}]
      }
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  global_connect

  # Gates, ties and tie nets held from repair; the flops stay free, since a
  # dont_touch flop stops the tree builder (ODB-0370).
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match *_sdf* $name]} { lappend held $name }
  }
  set_dont_touch [get_cells $held]
  set_dont_touch [get_nets spare_*_low]
  utl::info FLW 140 "$count spare cells in [expr {[llength [spare_clusters]] / 4}] clusters"
}
