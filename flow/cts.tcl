source flow/library.tcl
open_stage 4_place
read_constraints
source [kit_path setRC.tcl]
set_routing_layers -signal $place(layers) -clock $cts(route_layers)
set_dont_use $place(dont_use)

# The tree is built with the slow corner alone. With two corners loaded, the tree builder
# finds no master for its dummy loads (CTS-0118), and without them the skew was 130 ps.
estimate_parasitics -placement
source flow/$block_name/clock.tcl
detailed_placement

save_stage 5_tree
