source $::env(FLOW_DIR)/top/open.tcl

load_top_views
read_db $::env(IN)
read_constraints $::env(TOP_SDC_PATH)
set_parasitic_estimates
estimate_parasitics -placement
check_constrained

set mode $::env(SIGNOFF_MODE)
set report_dir $::env(TOP_REPORT_DIR)

# setup at SS
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "worst slack setup SS %.1f ps" [expr {1e12 * [sta::worst_slack_scene $slow max]}]]
puts [format "tns setup SS %.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_setup_$mode.rpt

# hold at FF
puts [format "worst slack hold FF %.1f ps" [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
puts [format "tns hold FF %.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}]]
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_hold_$mode.rpt

# cells
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, cell area %.1f um2" $cells $cell_area]
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]


# hold cells that repair would need at FF
# Repair runs on this session's copy only; the database is not written.
set before [llength [get_cells *]]
repair_timing -hold -hold_margin 6
puts "hold repair at the first placement: [expr {[llength [get_cells *]] - $before}] cells"
puts [format "worst slack hold FF after repair %.1f ps" [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
