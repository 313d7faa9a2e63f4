# rake_top constraints for the modes func and shift (MODE, func by default)

set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
if {$mode ni {func shift}} { error "unknown mode $mode" }

# Clocks
# In shift the tester runs both scan clocks at 25 MHz. clk and pclk stay
# asynchronous in both modes.
if {$mode eq "func"} {
  create_clock -name clk -period 8.4771 [get_ports clk]
  create_clock -name pclk -period 20.0 [get_ports pclk]
} else {
  create_clock -name clk -period 40.0 [get_ports clk]
  create_clock -name pclk -period 40.0 [get_ports pclk]
}
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "func"} {
  # Functional mode: reset synchronizers in use, SRAMs enabled.
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: scan flops take their functional data.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode: reset synchronizers bypassed, SRAMs disabled.
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: every scan flop takes its chain input.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the tester holds the core reset inactive while it shifts.
  set_case_analysis 1 [get_ports rst_n]
  # Shift mode: the tester holds the APB reset inactive while it shifts.
  set_case_analysis 1 [get_ports presetn]
}

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Sample bus and status, west edge
# The down-converter sits across the die with no register between, so it
# uses 65% of the period outside.
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 5.51 [get_ports {fe_valid fe_phase fe_data*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {fe_valid fe_phase fe_data*}]
set_output_delay {*}$core_clock -max 5.51 [get_ports fe_ovf*]
set_output_delay {*}$core_clock -min 0.0 [get_ports fe_ovf*]

# Soft-bit link, east edge
set_input_delay {*}$core_clock -max 3.81 [get_ports sb_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports sb_ready]
set_output_delay {*}$core_clock -max 3.81 [get_ports {sb_valid sb_data*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {sb_valid sb_data*}]

# APB, south edge
set bus_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata* apb_strb* apb_prot*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$bus_clock -max 8.0 $apb_inputs
set_input_delay {*}$bus_clock -min 0.0 $apb_inputs
set_output_delay {*}$bus_clock -max 8.0 $apb_outputs
set_output_delay {*}$bus_clock -min 0.0 $apb_outputs

# Scan ports, south edge
# Each chain starts and ends on a band flop, so half the period is the
# tester's and half the band's. Chain 16 holds the pclk flops and counts
# from pclk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_budget [expr {0.5 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

set bus_scan_budget [expr {0.5 * [get_property [get_clocks pclk] period]}]
set_input_delay {*}$bus_clock -max $bus_scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$bus_clock -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$bus_clock -max $bus_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {scan_out[16]}]

# Asynchronous resets
# Each is referred to the clock of its own synchronizer with no delay, and the
# bound below keeps its arrival within one core period of the pin.
if {$mode eq "func"} {
  set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
  set_input_delay {*}$bus_clock 0.0 [get_ports presetn]
  # rst_n and presetn are asynchronous and reach only their reset synchronizers.
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
  # No hold check on an asynchronous pin.
  set_false_path -hold -from [get_ports {rst_n presetn}]
}

# APB crossing
# Held data is stable from one pclk cycle before the request toggles until the
# acknowledge returns, and read data from one clk cycle before the acknowledge
# toggles. The bound of 8 ns keeps each word within that window.
set held_access [get_cells {u_bridge.held_*}]
set read_word [get_cells {u_bridge.read_data*}]
set request [get_cells {u_bridge.request$*}]
set acknowledge [get_cells {u_bridge.acknowledge$*}]
set core_reset [get_cells {u_core_reset.second$*}]

# pclk to clk: held access into the core's command registers
set_max_delay 8.0 -ignore_clock_latency -from $held_access -to [get_clocks clk]
# pclk to clk: held access, no hold check across the crossing
set_false_path -hold -from $held_access -to [get_clocks clk]
# pclk to clk: the request toggle into its synchronizer
set_max_delay 8.0 -ignore_clock_latency -from $request -to [get_clocks clk]
# pclk to clk: request toggle, no hold check across the crossing
set_false_path -hold -from $request -to [get_clocks clk]
# clk to pclk: the read word into the APB read data and staging register
set_max_delay 8.0 -ignore_clock_latency -from $read_word -to [get_clocks pclk]
# clk to pclk: read word, no hold check across the crossing
set_false_path -hold -from $read_word -to [get_clocks pclk]
# clk to pclk: the acknowledge toggle into its synchronizer
set_max_delay 8.0 -ignore_clock_latency -from $acknowledge -to [get_clocks pclk]
# clk to pclk: acknowledge toggle, no hold check across the crossing
set_false_path -hold -from $acknowledge -to [get_clocks pclk]
# clk to pclk: the synchronized core reset into the pclk copy's synchronizer
set_max_delay 8.0 -ignore_clock_latency -from $core_reset -to [get_clocks pclk]
# clk to pclk: core reset, no hold check across the crossing
set_false_path -hold -from $core_reset -to [get_clocks pclk]

# Partition budgets, in the flow only
# The flow's repairs also time each partition pin against the partition's
# port budgets, which sign-off does not judge (make budgets does).
if {$mode eq "func" && [info exists ::env(PARTITION_BUDGETS)]} {
  source flow/rake_top/budgets.tcl
}
