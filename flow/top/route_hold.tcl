# One round of hold repair on the top's saved global route, in a session of
# its own (see global_route.tcl for why). The round first reads the global
# route's estimate afresh, reports it and stops if hold is met to the
# round's target and setup is met; otherwise it repairs setup where it is
# missed, then hold, on that estimate held fixed
# (route_parasitics.tcl), routes the new buffers' nets incrementally and
# saves the database for the next round. The figures of a session that has
# repaired are not read: on variant E of run route-19, a trial that started
# the incremental route after the repair left the new nets unrouted, and
# its session then read setup at +157.2 ps and hold at -39.5 ps, where a
# new session that routed the database afresh read -25.9 and -8.9 ps.
source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(SETTINGS)
source $::env(FINISH_SETTINGS)
source $::env(FLOW_DIR)/top/route_parasitics.tcl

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
set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
puts [format "worst slack setup SS %.1f ps" $setup]
puts [format "tns setup SS %.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]]
puts [format "worst slack hold FF %.1f ps" $hold]
puts [format "tns hold FF %.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]}]]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/route_hold.rpt
report_clock_latency -scenes slow > $report_dir/route_clock_latency.rpt

if {$hold >= $route_hold_target && $setup >= 0} {
  puts [format "hold met: %.1f ps against the round's target of %.1f ps, setup %.1f ps" $hold $route_hold_target $setup]
  write_db $::env(OUT)
  exit
}

# The router starts its incremental mode before the repair, so that it
# records every net that the repair makes or changes: started after it,
# with placement estimates for the changed nets, the new buffers' nets were
# left without a route.
hold_route_parasitics
global_route -start_incremental
if {$setup < 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
}
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/congestion_hold.rpt
global_connect
check_placement -verbose
check_supply_pins
check_constrained
puts "hold repaired; the next round reads the result"
write_db $::env(OUT)
