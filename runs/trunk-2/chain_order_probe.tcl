source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(SETTINGS)
source $::env(FINISH_SETTINGS)
source $::env(FLOW_DIR)/top/delay_chains.tcl
load_views
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
proc probe {tag} {
  global block
  puts "PROBE start $tag"
  global_route -allow_congestion
  estimate_parasitics -global_routing
  sta::worst_slack_scene [sta::find_scene slow] max
  set pins {}
  foreach pin [get_pins u_slice*/core_clk] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    lappend pins [format "%s %.1f" [get_full_name $pin] [expr {1e12*[$path arrival]}]]
  }
  puts "PROBE $tag [join $pins {, }]"
  report_net -digits 2 clock_column1_net
  puts [format "PROBE %s setup %.1f hold %.1f" $tag [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
}
probe before
order_delay_chains $clock_delay_buffer
check_placement -verbose
probe after
