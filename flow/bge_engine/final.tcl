source flow/library.tcl
source flow/bge_engine/views.tcl
read_db $build/6_route.odb

# fill and supplies
filler_placement $final(fill_cells)
global_connect
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  error "check_placement found $violations violations"
}

# database, def and netlist, written before extraction
write_db $build/final.odb.part
file rename -force $build/final.odb.part $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# timing on extracted parasitics at each corner
read_libraries $cts(corners)
read_macro_corners $cts(corners)
set ::clock_tree_built 1
read_constraints
source [kit_path setRC.tcl]
extract_parasitics -ext_model_file [kit_path rcx_patterns.rules]
require_constrained
report_summary final.txt
report_cells final.txt
report_clock final_clock.txt
puts [exec cat $build/reports/final.txt $build/reports/final_clock.txt]

# picture of the routed engine, without the supply mesh above M7
save_picture $build/reports/route.png -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  {*}[hidden_layers {M8 M9 V7 V8}]
