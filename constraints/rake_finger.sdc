# rake_finger constraints for the modes func and shift (MODE, func by default)

set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
if {$mode ni {func shift}} { error "unknown mode $mode" }

# clk
if {$mode eq "func"} {
  set period 8.4771
} else {
  set period 40.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "func"} {
  # Functional mode: no shift, reset synchronizers and SRAMs in use.
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: scan flops take their functional data.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode: SRAMs disabled and clock gates open.
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: every scan flop takes its chain input.
  set_case_analysis 1 [get_ports scan_en]
}

# Boundary drive and load
# Band flops and buffers of the top drive the inputs, and a buf_4 stands for
# them. Timing views are written without drivers, because write_timing_model
# would add a driver's delay to every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
# Each output group is loaded as the top loads it: the top's wire and its
# loads' pins, the most of the four copies at slow in the release run of
# release 1.1, rounded up to 10 fF. Repair here then sizes the port buffers
# for the top's wires.
foreach {pattern load} {
  cfg_ready 0.060  cfg_rvalid 0.070  cfg_rdata* 0.140
  bf_valid 0.060  bf_re* 0.110  bf_im* 0.120  bf_window 0.040  bf_enable 0.080
  sts_update 0.080  scan_out* 0.030
} {
  set_load $load [get_ports $pattern]
}

# Port budgets
# Every port but the clock, reset, test and scan ports is registered on both
# sides of the boundary. The top's side (band flop and wire to the pin) gets
# 60% of the period, which leaves this side about 3 ns after uncertainty.
# The reset comes straight from the top's synchronizer to the port flops and
# the retiming flop, and in shift, where that flop is bypassed, to every flop
# here, so the top gets 40% of the period and the tree here the rest.
# The beamformed chip (bf_) leaves its port register through the port buffer
# in about 1.2 ns, and the top's combine adder and its wire from the pin take
# more than 60% (5.86 ns in the release run of release 1.1, make budgets), so
# those outputs leave the top 70%.
# Each chain ends on a lockup latch that opens on the falling edge, so its
# output leaves half a period late and the top keeps only 25% to the band flop
# that takes it. Each chain also enters from such a latch at the top, so
# scan_in leaves the top 70%, as bf_ does.
# Every output changes no earlier than 0.3 ns after the registers' mean
# clock arrival, so that the top's paths from the pins need not cover the
# band registers' skew against the partition at fast: with outputs allowed
# to change at the mean itself, the band took 57 outputs of run 115's copies
# up to 0.184 ns short of hold (make budgets on run 120), while their own
# clock-to-output covered it (flat hold +0.054 ns).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.60 * $period}]
set combine_budget [expr {0.70 * $period}]
set reset_budget [expr {0.40 * $period}]
set chain_budget [expr {0.25 * $period}]
set output_hold 0.30

set data_inputs [get_ports {smp_* seq_* cfg_valid cfg_write cfg_addr* cfg_field* cfg_wdata* dec_*}]
set chain_inputs [get_ports scan_in*]
set data_outputs [get_ports {cfg_ready cfg_rvalid cfg_rdata* sts_*}]
set combine_outputs [get_ports bf_*]

set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_input_delay {*}$outside -max $combine_budget $chain_inputs
set_input_delay {*}$outside -min 0.0 $chain_inputs
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min [expr {-$output_hold}] $data_outputs
set_output_delay {*}$outside -max $combine_budget $combine_outputs
set_output_delay {*}$outside -min [expr {-$output_hold}] $combine_outputs
set_output_delay {*}$outside -max $chain_budget [get_ports scan_out*]
set_output_delay {*}$outside -min [expr {-$output_hold}] [get_ports scan_out*]
