source flow/library.tcl
read_db $build/6_global_route.odb

# The router fixes its last few markers slowly or not at all: at the engine, three M4 spacing markers
# beside the memories stood from the fifth pass to the sixteenth, at half a minute a pass. It stops
# after these passes. Routing a few nets again costs as much as the whole first pass, since the router
# then takes every net afresh (seen on the tile: 52 markers and the full pass time after five nets'
# wires were removed), so what is left goes on to sign-off, whose routing check judges it.

set_routing_layers -signal $route(layers) -clock $cts(route_layers)
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route(passes) -verbose 1

set file [open $build/reports/route_drc.rpt]
set left [regexp -all -line {^violation type} [read $file]]
close $file
puts "detailed routing violations left: $left"
save_stage 6_route
