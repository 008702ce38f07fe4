source flow/library.tcl
read_db $build/6_global_route.odb

# detailed route
set_routing_layers -signal $route(layers) -clock $cts(route_layers)
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route(iterations) -verbose 1

# The router leaves its remaining violations in the report, one entry each.
set file [open $build/reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$violations} {
  error "detailed routing left $violations violations"
}
save_stage 6_route
