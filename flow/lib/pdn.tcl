# Power grid stage
source flow/lib/common.tcl

load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/$level/pdn.tcl

# The grid and the SRAMs must be in one piece on each supply. Cells are not
# placed yet, so they are checked after placement.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/pdn.$net.rpt
}

save_stage pdn
