# Hold misses left on the routed top after the threshold-voltage ECO
# (eco.tcl), repaired with new buffers. The misses are read on the
# extraction of the routed database, the buffers are placed with every
# other cell locked, the wires of each net whose pins changed are removed,
# and the router connects those nets among the standing wires. A top with
# no hold miss at this stage's margin is written unchanged.
source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(SETTINGS)
source $::env(FINISH_SETTINGS)

load_views
read_db $::env(IN)
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitic_estimates
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

# The extraction is written out and read back once for each corner, as in
# eco.tcl. Placement estimates stand for the nets that the repair changes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUT)].spef
write_spef $spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
puts [format "routed: worst slack setup SS %.1f ps, hold FF %.1f ps" $setup $hold]
if {$hold >= 0} {
  puts "no hold miss, written without new cells"
  write_db $::env(OUT)
  exit
}

# The tree stays as it is, and no cell but the new buffers may move.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

# The repair runs without the router's incremental mode: with it open, on
# the routes read back from a detailed route, each new buffer sent the
# router into its overflow iterations (route-18's top: no pass of the
# repair ended in 30 minutes). The changed nets are found by their pins
# and routed again below.
repair_timing -hold -hold_margin $eco_buffer_hold_margin
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Each net whose pins changed loses its wires and is routed again.
set touched 0
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr added
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "hold buffers added: $added; nets rerouted: $touched"
# A new global route gives every net its guides; the detailed router keeps
# the standing wires and routes the nets that have none.
global_route -allow_congestion -congestion_report_file $report_dir/congestion_eco_hold.rpt
detailed_route -droute_end_iter $route_iterations -verbose 1 \
  -output_drc $report_dir/eco_hold_drc.rpt -drc_report_iter_step 8

set violations 0
if {[file exists $report_dir/eco_hold_drc.rpt]} {
  set file [open $report_dir/eco_hold_drc.rpt r]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "route violations $violations"
write_db $::env(OUT)
