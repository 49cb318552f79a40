source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(SETTINGS)

load_views
read_verilog $::env(IN)
link_design $level

set block [ord::get_db_block]
set db [ord::get_db]
set dbu 1000

# die from the slice outline
# Two rows of four slices face a horizontal spine. Columns step by the slice
# width plus one channel, and the spine sits between the rows.
set slice [$db findMaster $slice_master]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set column_step [expr {floor(($slice_width + $slice_channel) / $x_grid + 1e-6) * $x_grid}]
set channel [expr {$column_step - $slice_width}]
set spine [expr {ceil($spine_height / $y_grid - 1e-6) * $y_grid}]
set edge_x [expr {ceil(($die_margin + $slice_halo) / $x_grid - 1e-6) * $x_grid}]
set edge_y [expr {ceil(($die_margin + $slice_halo) / $y_grid - 1e-6) * $y_grid}]

set die_ux [expr {2 * $edge_x + 3 * $column_step + $slice_width}]
set die_uy [expr {2 * $edge_y + 2 * $slice_height + $spine}]
set south_y $edge_y
set north_y [expr {$edge_y + $slice_height + $spine}]

puts [format "slice %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $slice_width $slice_height $channel $spine]
puts [format "die %.3f x %.3f um" $die_ux $die_uy]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $die_margin $die_margin [expr {$die_ux - $die_margin}] [expr {$die_uy - $die_margin}]]
source $track_script

# slices
# Slice s stands in column s/2, even slices in the north row as drawn, odd
# slices in the south row mirrored about the x axis, so that every spine
# edge faces the spine.
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  if {![regexp {u_slice(\d)$} [$inst getName] -> index]} {
    utl::error FLW 30 "slice [$inst getName] has no index in its name"
  }
  set column [expr {$index / 2}]
  set x [expr {$edge_x + $column * $column_step}]
  if {$index % 2 == 0} {
    set y $north_y
    set orient R0
  } else {
    set y $south_y
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%-12s column %d %s at (%.3f, %.3f)" [$inst getName] $column $orient $x $y]
  incr count
}
if {$count != 8} {
  utl::error FLW 31 "found $count $slice_master instances, expected 8"
}

check_macro_overlaps

# rows and taps
# Channel rows are short, so every row is checked for a tap and given one in
# its middle if the tap command left it without.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $slice_halo -halo_width_y $slice_halo -row_min_width 1.0

set tap [$db findMaster $tap_cell]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    set box [$inst getBBox]
    lappend tapped [list [$box xMin] [$box yMin]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  foreach point $tapped {
    lassign $point x y
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      set found 1
      break
    }
  }
  if {$found} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $site_width) * $site_width}]
  set inst [odb::dbInst_create $block $tap "TAP_CHANNEL_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "taps added by hand in short rows: $added"

write_db $::env(OUT)
