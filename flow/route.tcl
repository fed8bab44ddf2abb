source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage 4_cts

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_with_slvt
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion_incremental.rpt

# DETAILED ROUTE
# The kit's LEF carries no antenna rules, so there is nothing to repair here.
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 0

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_route
save_stage 5_route
