# The platform takes clock wires at 51 ohm/um. The tree is routed on M5, which has 19.
set_wire_rc -clock -layer $cts(layer)

# one tree from the clk pin, through the clock gates of every pe
repair_clock_inverters
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable -repair_clock_nets
