# The nets that eco_hold.tcl changed, routed among the standing wires. The
# router's incremental mode keeps every other net's guides: a new global
# route of the whole routed top ran its congestion iterations for over 13
# minutes. Each unrouted net is marked for the router by taking one of its
# pins off and back on; the detailed router keeps the standing wires and
# routes the nets that have none.
source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(SETTINGS)
source $::env(FINISH_SETTINGS)

load_views
read_db $::env(IN)
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]
set unrouted_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] > 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted_nets $net
  }
}
puts "nets without wires: [llength $unrouted_nets]"
if {[llength $unrouted_nets] == 0} {
  puts "nothing to route, written unchanged"
  write_db $::env(OUT)
  exit
}

set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental
# A dont-touch net or cell (the tree's, eco.tcl) is freed for the marking
# alone.
foreach net $unrouted_nets {
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set net_touch [$net isDoNotTouch]
  set inst_touch [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch $net_touch
  $inst setDoNotTouch $inst_touch
}
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco_route.rpt
detailed_route -droute_end_iter $route_iterations -verbose 1 \
  -output_drc $report_dir/eco_route_drc.rpt -drc_report_iter_step 8

set violations 0
if {[file exists $report_dir/eco_route_drc.rpt]} {
  set file [open $report_dir/eco_route_drc.rpt r]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "route violations $violations"
write_db $::env(OUT)
