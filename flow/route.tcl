source flow/library.tcl
source flow/stages.tcl
read_db $build/6_global_route.odb

# detailed route
set_routing_layers -signal $route(layers) -clock $cts(route_layers)
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route(passes) -verbose 1

set left [drc_markers $build/reports/route_drc.rpt]
puts "detailed routing violations left: $left"
if {$left && !$route(markers_left)} {
  error "detailed routing left $left violations"
}
save_stage 6_route
