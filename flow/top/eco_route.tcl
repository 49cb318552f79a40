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
# the routing layers, as at the global route
set_parasitic_estimates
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
# Each unrouted net is made again under the same name, with its pins moved
# over, while the router's incremental mode is open: the router routes the
# nets that are created in that mode. A net that was only marked by taking a
# pin off and back on kept its old guides, and a net new to the database got
# none, so the detailed router left route-27's first nine new leaf nets and
# four hold buffers' nets without wires. A dont-touch net or cell (the
# tree's, eco.tcl) is freed while its pins move.
set unrouted_names {}
foreach net $unrouted_nets {
  set name [$net getName]
  set type [$net getSigType]
  set net_touch [$net isDoNotTouch]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  lappend unrouted_names $name
  $net setDoNotTouch 0
  set fresh [odb::dbNet_create $block ${name}_eco_route]
  $fresh setSigType $type
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set inst_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $fresh
    $inst setDoNotTouch $inst_touch
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  $fresh setDoNotTouch $net_touch
}
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco_route.rpt
foreach name $unrouted_names {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    utl::error FLW 82 "the global router gave $name no guides"
  }
}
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
