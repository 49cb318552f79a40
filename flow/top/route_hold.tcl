# Hold repair on the top's saved global route, in a session of its own
# (see global_route.tcl for why), then the stage's timing reports.
source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(SETTINGS)
source $::env(FINISH_SETTINGS)

load_views
read_db $::env(IN)
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitic_estimates
set report_dir $::env(REPORT_DIR)
if {![grt::have_routes]} {
  utl::error FLW 61 "the database holds no global route"
}
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

estimate_parasitics -global_routing
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/congestion_hold.rpt
global_connect
check_placement -verbose
check_supply_pins
check_constrained

estimate_parasitics -global_routing
puts [format "worst slack setup SS %.1f ps" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
puts [format "tns setup SS %.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]]
puts [format "worst slack hold FF %.1f ps" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
puts [format "tns hold FF %.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]}]]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/route_hold.rpt
report_clock_skew -setup -scenes slow
report_clock_latency -scenes slow > $report_dir/route_clock_latency.rpt

write_db $::env(OUT)
