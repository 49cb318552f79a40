source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

load_views
read_db $::env(IN)

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# taps in the short rows
# tapcell leaves rows narrower than 14 um, such as those in the lane
# channels, to their end caps alone. Every row is walked here, and a tap is
# added wherever a stretch of row lies beyond the tap distance of all taps.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_cell]
set tap_width [$master getWidth]
set reach [expr {round($tap_distance * 1000)}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    lappend taps_at([$box yMin]) [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

proc add_tap {row x} {
  global block master added
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
  set inst [odb::dbInst_create $block $master CHANNEL_TAP_$added]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
  return $x
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set centers {}
  if {[info exists taps_at([$box yMin])]} {
    foreach center $taps_at([$box yMin]) {
      if {$center >= [$box xMin] && $center <= [$box xMax]} {
        lappend centers $center
      }
    }
  }
  lappend centers [expr {[$box xMax] + 2 * $reach}]
  set x [$box xMin]
  foreach center [lsort -integer $centers] {
    while {$center - $x > $reach && $x < [$box xMax]} {
      set place [expr {max([$box xMin], min($x + $reach - $tap_width / 2, [$box xMax] - $tap_width))}]
      set place [add_tap $row $place]
      set x [expr {$place + $tap_width / 2 + $reach}]
    }
    set x [expr {max($x, $center + $reach)}]
  }
}
puts "added $added taps to short rows"

write_db $::env(OUT)
