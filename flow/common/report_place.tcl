source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(SETTINGS)

load_views
read_db $::env(IN)
set_dont_use $dont_use
read_constraints $::env(SDC)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift. This report therefore holds
# the scan flops' SE pins at 1 instead of the port; sign-off reads the SDC
# as written.
set mode $::env(SIGNOFF_MODE)
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]
}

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
  -fields {slew cap fanout} -digits 1 > $report_dir/place_setup_$mode.rpt

# hold at FF
puts [format "worst slack hold FF %.1f ps" [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
puts [format "tns hold FF %.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}]]
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_hold_$mode.rpt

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
puts [format "cells %d (of which %d tie-low), cell area %.1f um2" $cells $ties $cell_area]
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts [format "utilization %.1f%% (cells, taps and macros over %.1f um2 of core)" $utilization $core_area]
if {$slvt > 0.32 * $cells} {
  utl::error FLW 40 "SLVT share above 32%"
}

# hold cells that repair would need at FF
# Repair runs on this session's copy only; the database is not written.
set before [llength [get_cells *]]
repair_timing -hold -hold_margin 6
puts "hold repair at the first placement: [expr {[llength [get_cells *]] - $before}] cells"
puts [format "worst slack hold FF after repair %.1f ps" [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
