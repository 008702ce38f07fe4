source flow/library.tcl
source flow/stages.tcl
open_stage 5_cts $cts(corners)
routing_session

# global route, which stops on overflow
global_route -congestion_iterations $route(congestion_iterations) -verbose \
  -congestion_report_file $build/reports/congestion.rpt

# repair on routed parasitics
estimate_parasitics -global_routing
repair_design
repair_routed
save_global_route
