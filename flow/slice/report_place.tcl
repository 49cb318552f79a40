source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

load_views
read_db $::env(IN)
set_dont_use $dont_use
read_constraints $::env(SDC)
set_parasitic_estimates
estimate_parasitics -placement
check_constrained

set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

# setup at SS
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "worst slack setup SS %.1f ps" [expr {1e12 * [sta::worst_slack_scene $slow max]}]]
puts [format "tns setup SS %.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_setup_paths.rpt

# hold at FF
puts [format "worst slack hold FF %.1f ps" [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
puts [format "tns hold FF %.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}]]
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_hold_paths.rpt

# cells, vt and utilization
set cells 0
set ties 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match TIELO* [$master getName]]} {
    incr ties
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "cells %d (of which %d scan input ties), cell area %.1f um2" $cells $ties $cell_area]
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts [format "utilization %.1f%% (cells, taps and macros over %.1f um2 of core)" $utilization $core_area]
if {$slvt > 0.32 * $cells} {
  utl::error FLW 40 "SLVT share above 32%"
}

# hold cells that repair would need at FF
# Repair runs on this session's copy only; the database is not written.
set before [llength [get_cells *]]
repair_timing -hold -hold_margin 6 -verbose
set hold_buffers [expr {[llength [get_cells *]] - $before}]
puts "hold repair at the first placement: $hold_buffers cells"
puts [format "worst slack hold FF after repair %.1f ps" [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
