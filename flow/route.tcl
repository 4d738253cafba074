source flow/setup.tcl
# Every sign-off mode at both corners. Port delays count from the tree's
# mean arrival, so the constraints are read once the wires are estimated.
set ::clock_tree_built 1
load_modes $build_dir/cts.odb $flow_modes {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
read_modes $flow_modes
stage_reports global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_reports global_repair
write_stage global_route

# ANTENNAS
check_antennas -report_file $build_dir/route_antenna_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64

# REPAIR ON EXTRACTED WIRES
repair_routed_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -output_drc $build_dir/route_drc.rpt]

# REPORTS
check_antennas -report_file $build_dir/route_antenna.rpt
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_reports route

write_stage route
