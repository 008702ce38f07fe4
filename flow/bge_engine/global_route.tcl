source flow/library.tcl
source flow/bge_engine/views.tcl
open_stage 5_cts $cts(corners)
read_macro_corners $cts(corners)
set ::clock_tree_built 1
read_constraints
source [kit_path setRC.tcl]
set_wire_rc -clock -layer $cts(layer)
set_routing_layers -signal $route(layers) -clock $cts(route_layers)
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $place(dont_use)

# global route, which stops on overflow
global_route -congestion_iterations $route(congestion_iterations) -verbose \
  -congestion_report_file $build/reports/congestion.rpt

# Repair on routed parasitics. Legalizing the repaired cells and routing their nets again changes the
# parasitics (one run lost 40 ps of setup there, on a net of 67 loads), so repair repeats on the new
# routes until both checks meet or the rounds run out.
estimate_parasitics -global_routing
repair_design

# the top registers and memories that the tiles' outputs reach
set tile_outputs [get_pins -of_objects [get_cells -filter "ref_name == $tile(name)"] -filter "direction == output"]
set tile_loads {}
foreach pin [get_fanout -from $tile_outputs -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ne $tile(name) && [get_property $cell is_hierarchical] == 0} {
    lappend tile_loads [get_full_name $cell]
  }
}
set tile_load_clocks {}
foreach cell [lsort -unique $tile_loads] {
  lappend tile_load_clocks {*}[get_pins -quiet $cell/CLK] {*}[get_pins -quiet $cell/clk]
}
puts "[llength $tile_load_clocks] registers behind the tile outputs get $route(tile_load_hold_uncertainty) ps of hold uncertainty in repair"
# A pin's own uncertainty replaces the clock's on both sides, so the setup side is given the constraints'
# value again; left out, repair saw those registers 40 ps better in setup than they are.
set handle [open $design(func_sdc)]
if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} [read $handle] -> setup_uncertainty]} {
  error "$design(func_sdc) sets no setup uncertainty"
}
close $handle
set_clock_uncertainty -setup $setup_uncertainty $tile_load_clocks
set_clock_uncertainty -hold $route(tile_load_hold_uncertainty) $tile_load_clocks

for {set round 1} {1} {incr round} {
  repair_timing -setup -setup_margin $route(setup_margin)
  unset_dont_use $cts(hold_cells)
  repair_timing -hold -hold_margin $route(hold_margin)
  set_dont_use $cts(hold_cells)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
  estimate_parasitics -global_routing
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "repair round %d: worst setup slack %.1f ps, hold %.1f ps" $round $setup $hold]
  if {($setup >= 0 && $hold >= 0) || $round >= $route(repair_rounds)} break
}
unset_clock_uncertainty -setup $tile_load_clocks
unset_clock_uncertainty -hold $tile_load_clocks
global_connect

# report
estimate_parasitics -global_routing
report_summary global_route.txt
report_cells global_route.txt
puts [exec cat $build/reports/global_route.txt]

save_stage 6_global_route

# Detailed routing starts only with setup nearly met.
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$slack < -$route(setup_limit)} {
  error "worst setup slack [format %.1f $slack] ps at global route, detailed routing not started"
}
