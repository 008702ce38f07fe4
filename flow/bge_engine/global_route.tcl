source flow/library.tcl
source flow/stages.tcl
open_stage 5_cts $cts(corners)
read_macro_views $cts(corners)
routing_session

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
  repair_routed
  estimate_parasitics -global_routing
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "repair round %d: worst setup slack %.1f ps, hold %.1f ps" $round $setup $hold]
  if {($setup >= 0 && $hold >= 0) || $round >= $route(repair_rounds)} break
}
unset_clock_uncertainty -setup $tile_load_clocks
unset_clock_uncertainty -hold $tile_load_clocks
save_global_route
