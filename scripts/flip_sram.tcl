# A copy of a partition database with walsh_b turned over (MX for R0), the bad
# input on which check_floorplan.tcl must fail. DATABASE in, FAULT out.
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match walsh_b* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(FAULT)
