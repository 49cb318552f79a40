source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

load_views
read_db $::env(IN)

set block [ord::get_db_block]
set core [$block getCoreArea]

proc bits {name first count} {
  set names {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc bus {name} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name](\\\[(\\d+)\\\])?$" [$bterm getName] -> - index]} {
      if {$index eq ""} {
        set index -1
      }
      lappend names [list $index [$bterm getName]]
    }
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $names] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Pins of a run stand one pin pitch apart on M5 tracks, west to east.
proc place_run {names x} {
  global pin_layer pin_pitch pin_depth
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$pin_depth / 2}]] \
      -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  return $x
}

proc run_width {names} {
  global pin_pitch
  return [expr {([llength $names] - 1) * $pin_pitch}]
}

# clock and control at the middle of the south edge
# The write sideband and control inputs stand west of the clock, the drain
# sideband, status and scan pins east of it.
set middle [expr {([$core xMin] + [$core xMax]) / 2000.0}]
set west_middle [concat \
  [bus wr_tunnel] [bus wr_ident] [bus wr_offset] [bus wr_more] [bus wr_tlast] \
  [bus wr_tvalid] [bus wr_tready] [bus ctl_age_tick] [bus ctl_age_limit] \
  [bus ctl_bist_start] [bus ctl_bist_loop] [bus core_rst_n]]
set east_middle [concat \
  [bus dr_tready] [bus dr_tvalid] [bus dr_tlast] [bus dr_slow] [bus dr_more] \
  [bus dr_offset] [bus dr_ident] [bus dr_tunnel] [bus ctl_bist_done] [bus ctl_bist_fail] \
  [bus ctl_event_done] [bus ctl_event_overlap] [bus ctl_event_duplicate] \
  [bus ctl_event_slow] [bus ctl_event_aged] [bus ctl_event_invalid] \
  [bus scan_en] [bus scan_in] [bus scan_out]]

set west_start [expr {$middle - $pin_pitch - [run_width $west_middle]}]
place_run $west_middle $west_start
place_run [bus core_clk] $middle
set east_end [place_run $east_middle [expr {$middle + $pin_pitch}]]

# data under the lanes
# Lane j carries bytes 8j to 8j+7 of both beats, so its write group and its
# drain bits sit under the mouth of lane j's channel. The two inner lanes
# give way to the middle group.
set macro_width [expr {[[[ord::get_db] findMaster $macro_master] getWidth] / 1000.0}]
set column_pitch [expr {2 * $macro_width + $macro_channel + $lane_gap}]
for {set lane 0} {$lane < 4} {incr lane} {
  set names [concat \
    [bits wr_tdata [expr {64 * $lane}] 64] [bits wr_tkeep [expr {8 * $lane}] 8] \
    [bits dr_tdata [expr {64 * $lane}] 64] [bits dr_tkeep [expr {8 * $lane}] 8]]
  set mouth [expr {[$core xMin] / 1000.0 + $lane * $column_pitch + $macro_width + $macro_channel / 2}]
  set start [expr {$mouth - [run_width $names] / 2}]
  if {$lane == 1} {
    set start [expr {min($start, $west_start - 2 * $pin_pitch - [run_width $names])}]
  }
  if {$lane == 2} {
    set start [expr {max($start, $east_end + $pin_pitch)}]
  }
  place_run $names $start
}

# every signal pin placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pin [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 20 "$unplaced signal pin(s) left unplaced"
}

write_db $::env(OUT)
