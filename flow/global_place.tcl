source flow/library.tcl
open_stage 3_scan
read_constraints
source [kit_path setRC.tcl]
set_routing_layers -signal $place(layers) -clock $place(layers)
set_dont_use $synth(dont_use)

# port buffers
buffer_ports

# global placement
global_placement -timing_driven -density $place(density)

# The scan chains are stitched in a fresh session. Editing the netlist by odb after
# timing-driven placement crashed the repair that followed.
save_stage 4_global
