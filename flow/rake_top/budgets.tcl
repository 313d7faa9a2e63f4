# Partition port budgets in the top's flow

# The top's repairs time every partition pin at the edge of its budget:
# an output leaves at the latest time that the partition's budget allows,
# and an input must arrive by the latest time that the partition's budget
# asks and change no earlier than it allows. A partition pin that is early in the partition's own timing then
# cannot hide a top path that takes more than the top's share of the period.
# Sign-off times the real arcs, and make budgets judges the shares.
#
# The SDC is read at global scope, so the figures live in a procedure of
# their own: as globals, arrival and corner took over the clock check's own
# variables of those names (make clocks-rake_top on run 120 stopped with
# "can't set arrival: variable is array").
apply {{} {
  set views [lindex $::block_views 1]
  foreach corner {slow fast} {
    set handle [open $views/rake_finger_$corner.arrival]
    set arrival($corner) [string trim [read $handle]]
    close $handle
  }
  set partition_arrival $arrival(slow)

  # Shares of the period outside the partition, as its constraints give them
  set period 8.4771
  set setup_uncertainty 0.25
  set data_share [expr {0.60 * $period}]
  set combine_share [expr {0.70 * $period}]
  set reset_share [expr {0.40 * $period}]

  set output_patterns {cfg_ready cfg_rvalid cfg_rdata* sts_*}
  set input_patterns {smp_* seq_* cfg_valid cfg_write cfg_addr* cfg_field* cfg_wdata* dec_*}
  foreach partition [get_cells -filter "ref_name == [lindex $::block_views 0]" *] {
    set name [get_name $partition]
    set reference [list -clock clk]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      lappend reference -reference_pin [get_pins $name/clk]
    }
    set outputs [get_pins [lmap pattern $output_patterns { string cat $name/$pattern }]]
    set combine_outputs [get_pins $name/bf_*]
    set chain_inputs [get_pins $name/scan_in*]
    set inputs [get_pins [lmap pattern $input_patterns { string cat $name/$pattern }]]
    set_input_delay {*}$reference -max \
      [expr {$partition_arrival + $period - $data_share - $setup_uncertainty}] $outputs
    set_input_delay {*}$reference -max \
      [expr {$partition_arrival + $period - $combine_share - $setup_uncertainty}] $combine_outputs
    set_output_delay {*}$reference -max \
      [expr {$period - $setup_uncertainty - $partition_arrival - $data_share}] $inputs
    set_output_delay {*}$reference -max \
      [expr {$period - $setup_uncertainty - $partition_arrival - $reset_share}] [get_pins $name/rst_n]
    set_output_delay {*}$reference -max \
      [expr {$period - $setup_uncertainty - $partition_arrival - $combine_share}] $chain_inputs

    # No input may change before the partition's registers see the clock.
    # Their mean arrival at fast binds, where the clocks are shortest; at slow
    # the same figure asks less.
    set_output_delay {*}$reference -min [expr {-$arrival(fast)}] [concat $inputs [get_pins $name/rst_n]]
  }
}}
