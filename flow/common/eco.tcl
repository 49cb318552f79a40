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

# The extraction is written out and read back: timed straight after
# extract_parasitics, the routed slice read +83 ps of setup and -63 ps of
# hold, where its SPEF read back gives -8.9 and -1.7 ps, as sign-off does
# (run route-4).
proc extract {} {
  global platform_dir report_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $::env(OUT)].eco.spef
  write_spef $spef
  # Read once for each corner: read once for both, only the first corner
  # took the wires, and the slice's scan enable pins read 24 ps less slew
  # at FF than sign-off does (run scan-enable-1).
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slack_summary {label} {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
  puts [format "%s: worst slack setup SS %.1f ps, hold FF %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}

# clock tree back to LVT
# Timing repair swaps a few tree buffers to faster flavours, but the tree
# is LVT by plan. A swap within one footprint needs no new routing, and the
# tree is then kept out of repair.
set swapped 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regsub {_(R|SL)$} [[$inst getMaster] getName] _L lvt]} {
      $inst swapMaster [[ord::get_db] findMaster $lvt]
      incr swapped
    }
    $inst setDoNotTouch 1
  }
}
puts "clock cells swapped back to LVT: $swapped"

# slack on extracted wires
extract
lassign [slack_summary "routed"] setup hold
# The routed database is written from a fresh copy of the input with this
# session's swaps applied: in this session the router's callbacks drop the
# wires of every net on a cell that repair swaps, which left 18 nets open.
proc write_swapped {} {
  set block [ord::get_db_block]
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $::env(IN)
  set copy_block [[$copy getChip] getBlock]
  set swaps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set copy_inst [$copy_block findInst [$inst getName]]
    if {$copy_inst eq "NULL"} {
      error "eco: [$inst getName] is not in the routed database"
    }
    if {[[$copy_inst getMaster] getName] ne [$master getName]} {
      $copy_inst swapMaster [$copy findMaster [$master getName]]
      incr swaps
    }
    $copy_inst setDoNotTouch [$inst isDoNotTouch]
  }
  foreach net [$block getNets] {
    [$copy_block findNet [$net getName]] setDoNotTouch [$net isDoNotTouch]
  }
  puts "cells swapped in the routed database: $swaps"
  odb::write_db $copy $::env(OUT)
}

if {$setup >= 0 && $hold >= 0} {
  puts "no violation, written without new routing"
  write_swapped
  exit
}

# threshold-voltage swaps
# Only swaps between the L, R and SL flavours of a cell are made: they keep
# every pin where it is, so the routing stands. A repair that adds or moves
# cells needs a reroute, and the detailed router, rerouting the touched nets
# among the old wires, reported 709,393 and 771,922 violations a third of
# the way through its first pass (run route-4), so hold is not repaired here.
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
# The router's incremental mode is opened for its callbacks on a swap
# (without it, a swap in repair_timing ends in a crash in addDirtyNet) and
# never closed; the swaps reach the output through write_swapped.
# The move list is vt_swap alone: with only the skip options the repair
# still sized a buffer up (BUFx10 to BUFx12f, run route-8).
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![info exists master_before($name)]} {
    error "eco: repair added $name ($master), which needs a reroute"
  }
  if {$master ne $master_before($name)} {
    if {[regsub {_(L|R|SL)$} $master {} ] ne [regsub {_(L|R|SL)$} $master_before($name) {}]} {
      error "eco: repair changed $name from $master_before($name) to $master, which needs a reroute"
    }
    incr swaps
  }
}
puts "threshold-voltage swaps: $swaps"

# hold and slew by threshold-voltage swaps
# On a path within the hold margin at FF, the cell nearest the endpoint
# whose output keeps the setup guard is swapped to a slower flavour. The
# driver of a pin within the slew margin at either corner is swapped to a
# faster one. Run signoff-5 missed hold by 0.08 ps at one macro input, and
# slew by 3 ps at four scan enable pins at FF, where this extraction reads
# 300 ps at FF and 313 ps at SS. Neither swap moves a pin. The margins are
# 2 ps of hold, 20 ps of setup kept at each swapped cell, and 300 ps of
# slew against Liberty's 320 ps.
set eco_hold_margin 2
set eco_setup_guard 20
set eco_slew_limit 300
proc vt_swap {inst direction} {
  set master [[$inst getMaster] getName]
  set order [expr {$direction eq "slower" ? {SL L R} : {R L SL}}]
  if {![regexp {^(.*)_(SL|L|R)$} $master -> base flavour]} {
    return 0
  }
  set next [lsearch -exact $order $flavour]
  if {$next < 0 || $next == [llength $order] - 1} {
    return 0
  }
  set new_master ${base}_[lindex $order [expr {$next + 1}]]
  if {[[ord::get_db] findMaster $new_master] eq "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  # through the resizer, since a bare swapMaster with the router's
  # incremental mode open ended in a crash
  replace_cell [$inst getName] $new_master
  return 1
}

set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  # Each path is read in full before any slack query or swap, since both
  # free the paths that find_timing_paths returned. A path's pins come
  # from its endpoint back: the outputs of its data cells, nearest the
  # endpoint first, then the launching register's output, where the walk
  # stops before the clock tree.
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    set outputs {}
    set launch {}
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        if {[$master isSequential]} {
          set launch [get_full_name $pin]
        }
        break
      }
      lappend outputs [get_full_name $pin]
    }
    lappend paths [list $outputs $launch]
  }
  # A data cell is swapped if its output keeps the setup guard. Where none
  # can be, as on a shift hop from one register's output straight to the
  # next one's scan input, the launching register is swapped, if its output
  # and its data input both keep the guard.
  set candidates {}
  foreach entry $paths {
    lassign $entry outputs launch
    set found 0
    foreach name $outputs {
      set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
      if {![$inst isDoNotTouch] && [regexp {_(SL|L)$} [[$inst getMaster] getName]]
          && [get_property [get_pins $name] slack_max] >= $eco_setup_guard} {
        dict set candidates [$inst getName] 1
        set found 1
        break
      }
    }
    if {!$found && $launch ne ""} {
      set inst [[sta::sta_to_db_pin [get_pins $launch]] getInst]
      set guarded 1
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        if {[get_property $pin slack_max] < $eco_setup_guard} {
          set guarded 0
        }
      }
      set data [get_pins -quiet [$inst getName]/D]
      if {[llength $data] == 1 && [get_property $data slack_max] < $eco_setup_guard} {
        set guarded 0
      }
      if {$guarded && ![$inst isDoNotTouch] && [regexp {_(SL|L)$} [[$inst getMaster] getName]]} {
        dict set candidates [$inst getName] 1
      }
    }
  }
  set swapped_now 0
  foreach name [dict keys $candidates] {
    incr swapped_now [vt_swap [$block findInst $name] slower]
  }
  incr hold_swaps $swapped_now
  if {$swapped_now == 0} {
    break
  }
}
puts "threshold-voltage swaps for hold: $hold_swaps"

set_max_transition $eco_slew_limit [current_design]
set slew_swaps 0
for {set round 1} {$round <= 2} {incr round} {
  set limit_file [file rootname $::env(OUT)].slew$round.rpt
  report_check_types -max_slew -violators -max_count 1000 -no_line_splits > $limit_file
  set drivers {}
  set file [open $limit_file r]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] 1
      }
    }
  }
  close $file
  set swapped_now 0
  foreach name [dict keys $drivers] {
    incr swapped_now [vt_swap [$block findInst $name] faster]
  }
  incr slew_swaps $swapped_now
  if {$swapped_now == 0} {
    break
  }
}
puts "threshold-voltage swaps for slew: $slew_swaps"
slack_summary "after the ECO"
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/eco_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/eco_setup.rpt
write_swapped
