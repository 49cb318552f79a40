# The top's scan chains reordered on the built clock tree, as the slice's
# are. Each core chain runs from its slice's scan_out[3] through the top's
# registers of its quarter to its scan_out pin, and chain 8 from its scan_in
# pin through the reg_clk registers. Placement order put shift hops between
# the gated skid groups and the ungated taps, which see the skew between
# them: 246 of the 497 hold endpoints under the 12 ps margin on the global
# route of run route-19's variant E were scan data inputs, with the worst
# slack, -30.9 ps. Each chain keeps its registers and its ends.
source $::env(FLOW_DIR)/slice/chain_order.tcl

proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Registers in shift order from a net, as {instance x y leaf root}.
proc chain_members_from {net chain} {
  set members {}
  while 1 {
    set endpoints [chain_endpoints $net]
    if {[llength $endpoints] != 1} {
      utl::error FLW 95 "chain $chain reaches [llength $endpoints] scan endpoints after [llength $members] registers"
    }
    set endpoint [lindex $endpoints 0]
    if {[string match *dbBTerm* $endpoint]} {
      if {[$endpoint getName] ne "scan_out\[$chain\]"} {
        utl::error FLW 96 "chain $chain ends at [$endpoint getName]"
      }
      return $members
    }
    set inst [$endpoint getInst]
    set leaf [[$inst findITerm CLK] getNet]
    lappend members [list $inst {*}[instance_centre $inst] [$leaf getName] [clock_root $leaf]]
    set net [[$inst findITerm QN] getNet]
  }
}

# Registers are grouped by clock root, then by leaf, in a short path from
# the chain's head to its scan_out pin. No chain may end on the first stage
# of a synchronizer, so such a register moves one place up.
proc order_top_chains {slice_master} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      regexp {u_slice(\d)$} [$inst getName] -> index
      set slice($index) $inst
    }
  }
  set held {}
  set totals {0 0 0 0 0 0}
  for {set chain 0} {$chain < 9} {incr chain} {
    if {[info exists slice($chain)]} {
      set pin [$slice($chain) findITerm {scan_out[3]}]
      set net [$pin getNet]
      set start [pin_centre $pin]
    } else {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set start [port_centre "scan_in\[$chain\]"]
    }
    set members [chain_members_from $net $chain]
    if {[llength $members] == 0} {
      continue
    }
    set head [[[lindex $members 0 0] findITerm SI] getNet]
    set tail [chain_tail $chain]
    set end [port_centre "scan_out\[$chain\]"]
    set old_figures [chain_figures $members $start $end]

    set order [grouped_path $members $start $end {4 3}]
    if {[llength $order] != [llength $members]} {
      utl::error FLW 97 "chain $chain reordered to [llength $order] of [llength $members] registers"
    }
    if {[llength $order] > 1 && [string match *stage1* [[lindex $order end 0] getName]]} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }
    set last [stitch_members $head $order]
    $tail disconnect
    $tail connect $last

    set figures [chain_figures $order $start $end]
    set roots [llength [lsort -unique [lmap member $order {lindex $member 4}]]]
    set leaves [llength [lsort -unique [lmap member $order {lindex $member 3}]]]
    puts [format "chain %d: %d registers, %d roots, %d leaves" $chain [llength $order] $roots $leaves]
    chain_report "  " $old_figures $figures
    set totals [lmap total $totals figure [concat $old_figures $figures] {expr {$total + $figure}}]
  }
  chain_report "all chains: " [lrange $totals 0 2] [lrange $totals 3 5]
  puts "removed [remove_unloaded_drivers $held] buffers from the old hops"
}
