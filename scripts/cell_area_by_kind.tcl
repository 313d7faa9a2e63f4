# Standard cells of a database, counted and summed by kind
#
#   env DATABASE=build/rake_finger/place.odb openroad -no_init -exit scripts/cell_area_by_kind.tcl
#
# A cell's kind follows the name that the flow's stages give it, then its
# master: spares (spare_*), the placement's fanout trees (place_tree*), the
# buffer chains of its trial repair (place*), the other repair buffers
# (fanout*, load_slew*, max_cap*, max_length*, wire*), clock and hold cells
# (clkbuf*, clkload*, delaybuf*, clock_delay*, hold*), antenna diodes
# (ANTENNA*), tie cells, and synthesis's gates and flops (the rest).
# Macros are left out. Prints one line a kind: count and area in um2.
# A cell that none of these takes stops the script with an error.

if {![info exists ::env(DATABASE)]} { error "DATABASE not set" }
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc kind_of {name master} {
  foreach {pattern kind} {
    spare_*       spares
    place_tree*   fanout_trees
    place*        repair_chains
    fanout*       other_repair
    load_slew*    other_repair
    max_cap*      other_repair
    max_length*   other_repair
    wire*         other_repair
    clkbuf*       clock_and_hold
    clkload*      clock_and_hold
    delaybuf*     clock_and_hold
    clock_delay*  clock_and_hold
    hold*         clock_and_hold
    ANTENNA*      antenna
  } {
    if {[string match $pattern $name]} { return $kind }
  }
  if {[string match sg13g2_tie* $master]} { return ties }
  if {[string match sg13g2_* $master]} { return synthesis }
  error "no kind for $name ($master)"
}

set count [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set kind [kind_of [$inst getName] [$master getName]]
  dict incr count $kind
  set before [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}]
  dict set area $kind [expr {$before + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set total_count 0
set total_area 0.0
foreach kind [lsort [dict keys $count]] {
  puts [format "%-16s %7d %12.0f" $kind [dict get $count $kind] [dict get $area $kind]]
  incr total_count [dict get $count $kind]
  set total_area [expr {$total_area + [dict get $area $kind]}]
}
puts [format "%-16s %7d %12.0f" all $total_count $total_area]
