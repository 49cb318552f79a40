# Hold misses left on the routed top after the threshold-voltage ECO
# (eco.tcl), repaired with new buffers; eco_route.tcl then routes the nets
# that changed. The misses are read on the extraction of the routed
# database. The repair runs on this session's copy of the top with its
# wires removed: with the wires in place the resizer routed each net it
# changed on the global router, whose maze routing took about a minute for
# each new buffer on route-18's top (with the estimate's source set to
# placement, the router unopened, opened by an incremental start or by a
# new global route alike). The buffers are placed with every other cell
# locked. The new cells, the new connections and the removal of the wires
# of each changed net are then applied to a fresh copy of the routed
# database, which is written out. A top with no hold miss is written
# unchanged; one with misses is repaired to this stage's margin.
#
# Ahead of the hold repair, leaf nets whose routed wire leaves registers
# over a clock-pin slew bound get a buffer for those registers
# (clock_leaves.tcl), and the repair then sees the new clock arrivals.
source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(SETTINGS)
source $::env(FINISH_SETTINGS)
source $::env(FLOW_DIR)/top/clock_leaves.tcl

# Sign-off bounds clock-pin slew at 60 ps at TT. The extraction here is read
# at SS and FF, and the bound is taken at the larger of the two (route-26's
# ingress skid leaf u_icg_part5: 100.7 ps here, 98.5 ps in sign-off at TT).
set eco_leaf_slew 55
# registers of one new leaf buffer, at most this far apart (Manhattan, um)
set eco_leaf_reach 15

load_views
read_db $::env(IN)
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitic_estimates
set block [ord::get_db_block]

# The extraction is written out and read back once for each corner, as in
# eco.tcl. Placement estimates stand for the nets that the repair changes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUT)].spef
write_spef $spef
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
puts [format "routed: worst slack setup SS %.1f ps, hold FF %.1f ps" $setup $hold]

proc routed_copy {} {
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $::env(IN)
  return $copy
}
proc pin_list {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [pin_list $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

set leaf_buffers [split_slow_leaves $eco_leaf_slew $eco_leaf_reach $leaf_buffer]
if {$leaf_buffers > 0} {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
  puts [format "after the leaf buffers, on the extraction and placement estimates: worst slack setup SS %.1f ps, hold FF %.1f ps" $setup $hold]
}
if {$hold >= 0 && $leaf_buffers == 0} {
  puts "no hold miss and no slow leaf, written without new cells"
  odb::write_db [routed_copy] $::env(OUT)
  exit
}

# The tree stays as it is, and no cell but the new buffers may move.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

repair_timing -hold -hold_margin $eco_buffer_hold_margin
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
puts [format "after the repair, on the extraction and placement estimates: worst slack setup SS %.1f ps, hold FF %.1f ps" $setup $hold]

# the edits, applied to the routed database
set copy [routed_copy]
set copy_block [[$copy getChip] getBlock]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set copy_inst [$copy_block findInst $name]
  if {$copy_inst eq "NULL"} {
    set copy_inst [odb::dbInst_create $copy_block [$copy findMaster $master] $name]
    incr added
  } elseif {[[$copy_inst getMaster] getName] ne $master} {
    $copy_inst swapMaster [$copy findMaster $master]
    incr resized
  }
  lassign [$inst getLocation] x y
  $copy_inst setOrient [$inst getOrient]
  $copy_inst setLocation $x $y
  $copy_inst setPlacementStatus [$inst getPlacementStatus]
}
foreach copy_inst [$copy_block getInsts] {
  if {[$block findInst [$copy_inst getName]] eq "NULL"} {
    utl::error FLW 63 "the repair removed [$copy_inst getName], which this stage does not carry over"
  }
}
# The tree's nets are dont-touch in the routed database (eco.tcl); the mark
# is lifted while the connections are made and set again from this session.
foreach copy_net [$copy_block getNets] {
  $copy_net setDoNotTouch 0
}
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  set copy_net [$copy_block findNet $name]
  if {$copy_net eq "NULL"} {
    set copy_net [odb::dbNet_create $copy_block $name]
    $copy_net setSigType [$net getSigType]
  }
  set pins [pin_list $net]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  foreach iterm [$net getITerms] {
    set copy_iterm [[$copy_block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
    if {[$copy_iterm getNet] ne $copy_net} {
      $copy_iterm disconnect
      $copy_iterm connect $copy_net
    }
  }
  foreach bterm [$net getBTerms] {
    set copy_bterm [$copy_block findBTerm [$bterm getName]]
    if {[$copy_bterm getNet] ne $copy_net} {
      $copy_bterm disconnect
      $copy_bterm connect $copy_net
    }
  }
  incr touched
}
# Every net whose pins changed lost or gained a pin above; each of them, and
# each net on a resized cell, is routed again.
set rerouted 0
foreach copy_net [$copy_block getNets] {
  set net [$block findNet [$copy_net getName]]
  set again [expr {$net eq "NULL" || ![dict exists $pins_before [$net getName]]
    || [dict get $pins_before [$net getName]] ne [pin_list $net]}]
  foreach iterm [$copy_net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $cells_before [$inst getName]]
        && [dict get $cells_before [$inst getName]] ne [[$inst getMaster] getName]} {
      set again 1
    }
  }
  if {$again} {
    if {[$copy_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$copy_net getWire]
    }
    incr rerouted
  }
}
foreach copy_net [$copy_block getNets] {
  if {[llength [$copy_net getITerms]] == 0 && [llength [$copy_net getBTerms]] == 0} {
    odb::dbNet_destroy $copy_net
  }
}
foreach net [$block getNets] {
  set copy_net [$copy_block findNet [$net getName]]
  if {$copy_net ne "NULL"} {
    $copy_net setDoNotTouch [$net isDoNotTouch]
  }
}
puts "cells added: $added; cells resized: $resized; nets changed: $touched; nets to route again: $rerouted"
odb::write_db $copy $::env(OUT)
