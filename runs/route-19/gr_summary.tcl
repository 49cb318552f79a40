source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(SETTINGS)
source $::env(FINISH_SETTINGS)
load_views
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitic_estimates
if {[info exists ::env(SPEF)]} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
} else {
  estimate_parasitics -global_routing
}
set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
puts [format "setup SS %.1f ps, hold FF %.1f ps" $setup $hold]
foreach {label pattern} {{slice pins} u_slice*/core_clk {top registers} */CLK} {
  set values {}
  foreach pin [get_pins -hierarchical $pattern] {
    if {$label eq "top registers" && [string match u_slice* [get_full_name $pin]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    lappend values [expr {1e12*[$path arrival]}]
  }
  set sum 0
  foreach v $values { set sum [expr {$sum + $v}] }
  puts [format "%s at SS: %.1f to %.1f ps, mean %.1f ps (%d)" $label [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum/[llength $values]}] [llength $values]]
}
report_checks -path_delay min -scene fast -format full_clock_expanded -digits 1 -group_path_count 1
report_checks -path_delay max -scene slow -digits 1 -group_path_count 1
