# Partition clock tree (not run yet: the flow ends at placement)

# The kit's fanout limit of 8 binds the tree too, so leaves take at most eight
# sinks, and root buffers stand at most 100 um apart.
set cts_args {
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  -root_buf sg13g2_buf_16
  -sink_clustering_enable
  -sink_clustering_size 8
  -sink_clustering_max_diameter 60
  -distance_between_buffers 100
}

# Early SRAM branch
# The SRAMs take the clock about 1.0 ns ahead of the flops at the slow corner.
# That covers A_DIN's input hold of 1.05 ns at slow and 0.41 ns at fast without
# hold buffers (placed with ideal clocks, A_DIN and A_BM miss hold by up to
# 0.59 ns), and leaves the read path its margin. The tree builder would balance
# the SRAMs with the flops, so their clock pins leave the clock net before it
# runs and join a branch of their own after it:
#   1. Move every SRAM clock pin (A_CLK, B_CLK, found by master) to a net
#      sram_clk.
#   2. clock_tree_synthesis {*}$cts_args on the flops alone.
#   3. Drive sram_clk from the root buffer through a chain of sg13g2_buf_8,
#      placed by the SRAMs' pin rows, sized so that its arrival at the pins is
#      the flops' mean arrival less 1.0 ns at the slow corner.
#   4. Check the arrivals at both corners before timing repair.
