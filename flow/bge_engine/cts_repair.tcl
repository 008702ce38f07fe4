source flow/library.tcl
source flow/bge_engine/views.tcl
open_stage 5_tree $cts(corners)
read_macro_corners $cts(corners)
source [kit_path setRC.tcl]
set_wire_rc -clock -layer $cts(layer)
set_routing_layers -signal $place(layers) -clock $cts(route_layers)
set_dont_use $place(dont_use)

# Port budgets count from the mean arrival at the registers once the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair against the tree, at both corners
repair_timing -setup -setup_margin $cts(setup_margin)
unset_dont_use $cts(hold_cells)
repair_timing -hold -hold_margin $cts(hold_margin)
set_dont_use $cts(hold_cells)
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  error "check_placement found $violations violations"
}
global_connect

# report
estimate_parasitics -placement
require_constrained
report_summary cts.txt
report_cells cts.txt
report_clock cts_clock.txt
puts [exec cat $build/reports/cts.txt $build/reports/cts_clock.txt]

save_stage 5_cts
