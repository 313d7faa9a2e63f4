# Final stage: fill cells, supply connections, database, DEF and netlist
source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage $::env(ECO_STAGE) {slow fast}
set block [ord::get_db_block]

# Plain fill only. The kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/final.$net.rpt
}

rename_nets_named_after_cells

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

estimate_parasitics -global_routing
report_stage_timing final_estimate
