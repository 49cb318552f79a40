source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

load_views
read_verilog $::env(IN)
link_design $level

set block [ord::get_db_block]
set db [ord::get_db]

# cell area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1.0e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# width from the macro array: four lane columns of facing pairs
set macro [$db findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / 1000.0}]
set macro_height [expr {[$macro getHeight] / 1000.0}]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil((4 * $pair_width + 3 * $lane_gap) / $site_width) * $site_width}]

# height from the utilization target, with taps counted
# Rows step 0.27 um and the macro pins need the north edge on the 0.048 um
# M4 grid, so the height is a multiple of 2.16 um.
set tap_width 0.108
set tap_share [expr {$tap_width * (1.0 / $tap_distance + 2.0 / $core_width)}]
set core_area [expr {($cell_area * $cell_growth + $macro_area) / ($target_utilization - $tap_share)}]
set step 2.16
set core_height [expr {ceil($core_area / $core_width / $step) * $step}]

set core_ux [expr {$die_margin + $core_width}]
set core_uy [expr {$die_margin + $core_height}]
set die_ux [expr {$core_ux + $die_margin}]
set die_uy [expr {$core_uy + $die_margin}]

puts [format "cells %.1f um2 (scan), macros %d at %.1f um2, taps %.2f%% of the core" \
  $cell_area $macro_count $macro_area [expr {100 * $tap_share}]]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_ux $die_uy]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $die_margin $die_margin $core_ux $core_uy]
source $track_script

write_db $::env(OUT)
