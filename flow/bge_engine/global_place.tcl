source flow/library.tcl
source flow/bge_engine/views.tcl
open_stage 3_scan
read_macro_libraries
read_constraints
source [kit_path setRC.tcl]
set_routing_layers -signal $place(layers) -clock $place(layers)
set_dont_use $place(dont_use)

# port buffers and global placement
buffer_ports
global_placement -timing_driven -density $place(density)

# The chains are stitched in a fresh session, since an odb edit after timing-driven placement crashed the repair.
save_stage 4_global
