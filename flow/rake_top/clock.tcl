# Top clock tree (not run yet: the flow ends at placement)

set cts_args {
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  -root_buf sg13g2_buf_16
  -sink_clustering_enable
  -sink_clustering_size 8
  -sink_clustering_max_diameter 60
  -distance_between_buffers 150
}

# The clock enters in the middle of the south edge. The tree reaches the band's
# registers and the four partition clock pins, and allows for each partition's
# own insertion delay as its timing view gives it, so the partition's flops see
# the clock with the band's. The views are written after the partition's tree,
# one corner a session.
