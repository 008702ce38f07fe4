source flow/library.tcl
source flow/stages.tcl
open_stage 5_tree $cts(corners)
read_macro_views $cts(corners)
tree_session

# Port budgets count from the mean arrival at the registers once the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair against the tree, at both corners
repair_timing -setup -setup_margin $cts(setup_margin)
repair_hold $cts(hold_margin)
legalize

# report
estimate_parasitics -placement
require_constrained
report_stage cts -clock

save_stage 5_cts
