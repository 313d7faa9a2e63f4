# SRAM read buffers beside their pins
#
# An SRAM's read-data pin allows 64 fF. Where it feeds one register and
# nothing else, a buffer is put in the first free row beside the pin before
# global placement and held there (FIRM), so the pin sees a short wire and
# the buffer drives the long one. Run 39 had 74 fF on the Walsh buffers'
# B_DOUT, whose registers the placer had put among the correlator's logic
# across band M. The level names the SRAMs (read_register_srams). Holding the
# registers themselves there failed twice: beside both bank SRAMs, whose
# pins face the 90 um band N from either side, they filled that band's rows
# along the pins (run 41); beside the Walsh buffers their outputs, which
# fan out to the correlator's accumulators, converged across band M from
# the whole width of the SRAMs and overflowed global route (run 48).

proc read_register_sink {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set sinks {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} { lappend sinks $other }
  }
  if {[llength $sinks] != 1} { return "" }
  set sink [lindex $sinks 0]
  set inst [$sink getInst]
  if {[[$sink getMTerm] getName] ne "D" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

proc place_read_buffers {} {
  set dbu [$::block getDbUnitsPerMicron]
  set rows {}
  foreach row [$::block getRows] {
    lassign [$row getOrigin] x y
    lappend rows [list $y [[$row getBBox] xMin] [[$row getBBox] xMax] [$row getOrient]]
  }
  set rows [lsort -integer -index 0 $rows]
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set occupied [dict create]
  set held {}
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
  foreach sram [$::block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set name [$sram getName]
    set named 0
    foreach pattern $::read_register_srams {
      if {[string match "*$pattern*" $name]} { set named 1 }
    }
    if {!$named} continue
    set box [$sram getBBox]
    set facing_north [expr {[$sram getOrient] eq "MX"}]
    # Rows beside the pin edge, nearest first
    set candidates {}
    foreach row $rows {
      set y [lindex $row 0]
      if {$facing_north && $y >= [$box yMax]} { lappend candidates $row }
      if {!$facing_north && $y < [$box yMin]} { set candidates [linsert $candidates 0 $row] }
    }
    set candidates [lrange $candidates 0 5]
    set pins {}
    foreach iterm [$sram getITerms] {
      if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]]} continue
      set register [read_register_sink $iterm]
      if {$register eq ""} continue
      set pin_box [$iterm getBBox]
      lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $register $iterm]
    }
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin x register iterm
      set width [$buffer_master getWidth]
      set want [expr {($x - $width / 2) / $site_width * $site_width}]
      set done 0
      foreach row $candidates {
        lassign $row y row_min row_max orient
        set left [expr {max($want, $row_min)}]
        # Rows fill west to east, so the last register of a row bounds the next.
        if {[dict exists $occupied $y]} { set left [expr {max($left, [dict get $occupied $y])}] }
        if {$left - $want > round(8.0 * $dbu) || $left + $width > $row_max} continue
        set name read_buffer_[regsub -all {[^A-Za-z0-9_]} "[$sram getName]_[[$iterm getMTerm] getName]" _]
        set buffer [odb::dbInst_create $::block $buffer_master $name]
        set net [odb::dbNet_create $::block ${name}_net]
        set data [$register findITerm D]
        $data disconnect
        $data connect $net
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm X] connect $net
        $buffer setOrient $orient
        $buffer setLocation $left $y
        $buffer setPlacementStatus FIRM
        dict set occupied $y [expr {$left + $width}]
        lappend held $buffer
        set done 1
        break
      }
      if {!$done} {
        utl::warn FLW 85 "no room beside [$sram getName] for the buffer of [$register getName]"
      }
    }
  }
  utl::info FLW 86 "[llength $held] SRAM read buffers held beside their pins"
  return $held
}
