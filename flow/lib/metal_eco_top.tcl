# The top with the patched partition: release 1.1's top database built
# again from its DEF around the patched partition's abstract
source flow/lib/common.tcl
read_views_lef
read_def $::env(ECO_TOP_DEF)
set block [ord::get_db_block]

# A DEF holds no core area. The top's floorplan makes it the die, cut to
# whole sites and rows.
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set core_width [expr {[$die dx] / [$site getWidth] * [$site getWidth]}]
set core_height [expr {[$die dy] / [$site getHeight] * [$site getHeight]}]
$block setCoreArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $core_width}] [expr {[$die yMin] + $core_height}]]

write_db $build/metal_eco.odb
write_def $build/metal_eco.def
write_verilog $build/metal_eco.v
