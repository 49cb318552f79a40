# The top's global route, with repair of slew, capacitance and setup on
# global-route parasitics. Unlike the slices' stage it repairs no hold:
# in the session that routed, each hold buffer sent the router back into
# its congestion iterations (FastRouteCore::run under updateDirtyRoutes),
# 76 buffers took most of 85 minutes (run route-5) and 1,549 endpoints had
# not passed the first after 14 minutes (run route-6). The next stage,
# route_hold.tcl, repairs hold on the saved route in a new session, where
# the same repair took 41 s.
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

# Without the router's early pin access: the slice pins, 0.192 um apart on
# M5, then crowd the global grid and keep it in congestion iterations,
# where without it the top routes with no overflow.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $report_dir/congestion.rpt

# The clock tree's buffers stay out of the repair. Route-18's setup repair
# swapped the trunk buffers to SLVT, hold was then repaired on that faster
# trunk, and the ECO's return of the tree to LVT moved the slice pins 40 to
# 47 ps later again. The clock gates stay free, since their enable nets may
# need buffers.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# The trunk's cells, and every cell on a trunk net, are held in place. An
# incremental route after detailed_placement reroutes each net whose pins
# moved without the clock layer range, and route-21 lost half its west
# trunk net and its spine net to M4 and M5 that way (run trunk-1).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp {^clock_(root|spine|west|east|column)[0-9_]*$} [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set cell [$iterm getInst]
    if {[$cell getPlacementStatus] eq "PLACED"} {
      $cell setPlacementStatus FIRM
    }
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/congestion_repair.rpt
global_connect
check_placement -verbose
check_supply_pins
check_constrained

estimate_parasitics -global_routing
puts [format "worst slack setup SS %.1f ps" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
puts [format "worst slack hold FF %.1f ps" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]

write_db $::env(OUT)
