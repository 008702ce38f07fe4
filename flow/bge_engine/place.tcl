source flow/library.tcl
source flow/bge_engine/views.tcl
open_stage 2_floorplan
read_macro_libraries
read_constraints
source [kit_path setRC.tcl]
set_dont_use $synth(dont_use)

# port buffers and global placement
buffer_ports
global_placement -timing_driven -density $place(density)

# repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  error "check_placement found $violations violations"
}
global_connect

# timing at the slow corner
estimate_parasitics -placement
require_constrained
report_summary place.txt
puts [exec cat $build/reports/place.txt]

save_stage 3_place

# picture, without the supply nets and the m6 bands that would hide the cells
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M6 false} $build/reports/place.png
