# The trunk's two halves balanced on the routed top's extraction
#
# The trunk is drawn the same on both sides of the spine, yet route-22's
# sign-off extraction has the west column buffers' inputs 9.5 ps later
# than the east ones at SS (297.2 and 297.4 ps against 287.8 and
# 289.6 ps): the west half-spine and side nets reach their buffers with
# 67.5 and 70.6 ps of slew, against 52.2 and 59.7 ps on the east. The
# tree stage's global-route estimate showed the west later by about 7 ps
# too. In the chip's flat timing that gap sets the chip-wide skew
# (103.8 ps, limit 100) and the two flat setup misses, scan inputs into the
# east slices (run route-22).
#
# Here the early side's node buffers are swapped from LVT to RVT, one at a
# time and side node first, while each swap brings the two sides closer.
# The flavours share one footprint, so no wire moves. A swap is kept only
# if setup and hold on the extraction stay met, or no worse than before.
source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(SETTINGS)
source $::env(FINISH_SETTINGS)

load_views
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitic_estimates
set block [ord::get_db_block]

# The extraction is written out and read back once for each corner, as in
# the ECO stage (flow/common/eco.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUT)].spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc slacks {} {
  return [list [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
}

proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    utl::error FLW 73 "no pin $pin_name"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 74 "no clock arrival at $pin_name"
  }
  return $value
}

# west columns minus east columns, means of the column buffers' outputs at SS
proc side_gap {} {
  sta::worst_slack_scene [sta::find_scene slow] max
  set text ""
  foreach k {0 1 2 3} {
    set value($k) [arrival clock_column$k/Y]
    append text [format " column %d %.1f" $k $value($k)]
  }
  set gap [expr {($value(0) + $value(1) - $value(2) - $value(3)) / 2.0}]
  return [list $gap $text]
}

proc swap_to {inst flavour} {
  set master [[$inst getMaster] getName]
  regsub {_(L|R|SL)$} $master _$flavour new_master
  set new [[ord::get_db] findMaster $new_master]
  if {$new eq "NULL"} {
    utl::error FLW 75 "no master $new_master for [$inst getName]"
  }
  # The ECO stage marks the tree dont-touch to keep it out of repair; the
  # mark is lifted for the swap alone.
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $new
  $inst setDoNotTouch $touch
}

lassign [slacks] setup hold
lassign [side_gap] gap text
puts [format "routed: worst slack setup SS %.1f ps, hold FF %.1f ps" $setup $hold]
puts [format "trunk at SS:%s; west minus east %.1f ps" $text $gap]

set kept {}
foreach stage {"" _1} {
  set side [expr {$gap > 0 ? "east" : "west"}]
  set inst [$block findInst clock_$side$stage]
  if {$inst eq "NULL"} {
    utl::error FLW 76 "no trunk buffer clock_$side$stage"
  }
  if {![string match *_L [[$inst getMaster] getName]]} {
    break
  }
  swap_to $inst R
  lassign [slacks] new_setup new_hold
  lassign [side_gap] new_gap new_text
  set timing_ok [expr {($new_setup >= 0 || $new_setup >= $setup) && ($new_hold >= 0 || $new_hold >= $hold)}]
  if {abs($new_gap) < abs($gap) && $timing_ok} {
    puts [format "clock_%s%s to RVT: west minus east %.1f ps, setup %.1f ps, hold %.1f ps; kept" \
      $side $stage $new_gap $new_setup $new_hold]
    lappend kept [$inst getName]
    set gap $new_gap
    set setup $new_setup
    set hold $new_hold
    set text $new_text
  } else {
    puts [format "clock_%s%s to RVT: west minus east %.1f ps, setup %.1f ps, hold %.1f ps; undone" \
      $side $stage $new_gap $new_setup $new_hold]
    swap_to $inst L
    break
  }
}
lassign [side_gap] gap text
lassign [slacks] setup hold
puts [format "trunk buffers swapped to RVT: %d (%s)" [llength $kept] [join $kept {, }]]
puts [format "after the balance: trunk at SS:%s; west minus east %.1f ps" $text $gap]
puts [format "after the balance: worst slack setup SS %.1f ps, hold FF %.1f ps" $setup $hold]

# The swaps are applied to a fresh copy of the routed database, since
# extract_parasitics drops the router's patches from the database that it
# reads: written from this session, route-26's top lost every patch and
# sign-off's routing check read 31,846 Min_Area misses on M2.
set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(IN)
set copy_block [[$copy getChip] getBlock]
foreach name $kept {
  set copy_inst [$copy_block findInst $name]
  set master [[[$block findInst $name] getMaster] getName]
  set touch [$copy_inst isDoNotTouch]
  $copy_inst setDoNotTouch 0
  $copy_inst swapMaster [$copy findMaster $master]
  $copy_inst setDoNotTouch $touch
}
odb::write_db $copy $::env(OUT)
