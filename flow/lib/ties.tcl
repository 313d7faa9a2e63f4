# Shared tie cells

# The floorplan gives every constant pin a tie cell of its own. Flops
# without a reset take most of them (their RESET_B), the SRAMs' BIST, mask
# and delay pins most of the rest, so ties grew to more area than the spares
# and the fanout trees together. Here the loads of each tie master are
# binned in squares of side $bin um, and every bin gets one tie for each
# group of up to eight loads (the kit's fanout limit). A constant net has no
# timing, and a bin keeps it short enough to route on the lowest layers.
# Ties that the spares or scan hold stay as they are.
proc share_ties {master_name pin_name bin} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [$::block getDbUnitsPerMicron]
  set side [expr {round($bin * $dbu)}]
  set old {}
  set bins [dict create]
  foreach inst [$::block getInsts] {
    if {[$inst getMaster] ne $master || [$inst isDoNotTouch]} continue
    if {[string match spare_* [$inst getName]] || [string match scan_* [$inst getName]]} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      dict lappend bins [list [expr {$x / $side}] [expr {$y / $side}]] [list $iterm $x $y]
    }
    lappend old $inst $net
  }

  foreach {inst net} $old {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set prefix shared_[string range $master_name 7 end]
  set added 0
  dict for {key loads} $bins {
    set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set tie [odb::dbInst_create $::block $master ${prefix}_$added]
      set net [odb::dbNet_create $::block ${prefix}_${added}_net]
      [$tie findITerm $pin_name] connect $net
      set x 0
      set y 0
      foreach load $group {
        lassign $load iterm load_x load_y
        $iterm connect $net
        incr x $load_x
        incr y $load_y
      }
      $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $tie setPlacementStatus PLACED
      incr added
    }
  }
  utl::info FLW 153 "[expr {[llength $old] / 2}] $master_name cells shared as $added"
}
