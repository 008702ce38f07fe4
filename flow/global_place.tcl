source flow/library.tcl
source flow/stages.tcl
open_stage 3_scan
read_macro_views
placement_session $place(global_dont_use)

# port buffers
buffer_ports

# global placement
global_placement -timing_driven -density $place(density)

# The scan chains are stitched in a fresh session. Editing the netlist by odb after
# timing-driven placement crashed the repair that followed.
save_stage 4_global
