# Counts the standard cells of a database that are not placed
read_db $::env(DATABASE)
set unplaced 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  if {![$inst isPlaced]} { incr unplaced }
}
puts "cells $cells unplaced $unplaced"
