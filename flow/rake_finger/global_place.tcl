# Partition edits after the first global placement, ahead of the chains
# (flow/lib/global_place.tcl)

# Band M's east end, where the spine's nets enter the band, crowds Metal2:
# run 153's last route violations and its ECO round's detours sat there.
# Its cells are legalised again with a site of padding on each side, which
# spreads them west. Later stages legalise without the padding.
set east_cells {}
foreach {band x1 y1 x2 y2} $band_boxes {
  if {$band ne "M"} continue
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= ($x2 - 200.0) * $dbu && $y >= $y1 * $dbu && $y < $y2 * $dbu} { lappend east_cells [sta::find_instance [$inst getName]] }
  }
}
set_placement_padding -instances $east_cells -left 1 -right 1
detailed_placement
utl::info FLW 121 "[llength $east_cells] cells of band M's east end padded"
