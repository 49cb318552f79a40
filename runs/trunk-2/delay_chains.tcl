# Delay chains in placement order
#
# The tree stage places every delay stage of a chain on the cell that it
# delays (a tap buffer or a clock gate) and leaves them to the legalizer,
# which spreads them round that cell in no order of the chain. In route-21
# the first stage of column 1's register tap, the one on the column net,
# stood 44 um from its column buffer (column 3's: 51 um), which put about
# 8 fF more wire on those column nets and delayed their slice pins.
#
# The stages of a chain are all one master, so their places can be dealt
# out again without touching legality: the chain is walked from its driver,
# and each stage in turn takes the free place of its chain nearest the last
# one, orientation included. The netlist does not change.

proc chain_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# the stage of the same chain that the net drives, if it drives only that
proc chain_next {net members} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] == 1 && [lsearch -exact $members [lindex $sinks 0]] >= 0} {
    return [lindex $sinks 0]
  }
  return ""
}

proc chain_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Returns the wire length in um from each segment's driver through its
# stages, before and after, and the first stages' distances to their
# drivers.
proc order_delay_chains {master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name
        && [regexp {^(.*)_delay[0-9]+$} [$inst getName] -> head]} {
      dict lappend chains $head $inst
    }
  }
  set total_before 0
  set total_after 0
  set stages 0
  set report {}
  dict for {head members} $chains {
    # segments: runs of stages, each driving only the next
    set starts {}
    foreach inst $members {
      set net [[$inst findITerm A] getNet]
      set driver_in_chain 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [lsearch -exact $members [$iterm getInst]] >= 0
            && [chain_next $net $members] eq $inst} {
          set driver_in_chain 1
        }
      }
      if {!$driver_in_chain} {
        lappend starts $inst
      }
    }
    foreach start $starts {
      set segment [list $start]
      set inst $start
      while {[set next [chain_next [[$inst findITerm Y] getNet] $members]] ne ""} {
        lappend segment $next
        set inst $next
      }
      set origin [chain_driver_point [[$start findITerm A] getNet]]
      if {$origin eq ""} {
        continue
      }
      set places {}
      set before 0
      set point $origin
      foreach inst $segment {
        lassign [$inst getLocation] x y
        lappend places [list $x $y [$inst getOrient]]
        set here [chain_point $inst]
        set before [expr {$before + [chain_distance $point $here]}]
        set point $here
      }
      set first_before [chain_distance $origin [chain_point $start]]
      # each stage in chain order takes the nearest free place
      set offset [expr {[lindex [chain_point $start] 0] - [lindex [$start getLocation] 0]}]
      set offset_y [expr {[lindex [chain_point $start] 1] - [lindex [$start getLocation] 1]}]
      set point $origin
      set after 0
      foreach inst $segment {
        set best -1
        set best_distance 0
        for {set i 0} {$i < [llength $places]} {incr i} {
          lassign [lindex $places $i] x y
          set distance [chain_distance $point [list [expr {$x + $offset}] [expr {$y + $offset_y}]]]
          if {$best < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        lassign [lindex $places $best] x y orient
        set places [lreplace $places $best $best]
        $inst setOrient $orient
        $inst setLocation $x $y
        if {[$inst getLocation] ne [list $x $y]} {
          utl::error FLW 72 "[$inst getName] did not take its place at ($x, $y)"
        }
        set after [expr {$after + $best_distance}]
        set point [chain_point $inst]
      }
      set first_after [chain_distance $origin [chain_point $start]]
      set total_before [expr {$total_before + $before}]
      set total_after [expr {$total_after + $after}]
      incr stages [llength $segment]
      if {![string match clock_trim* $head]} {
        lappend report [format "delay chain %s: %d stages, %.1f um to %.1f um; first stage %.1f um to %.1f um from its driver" \
          $head [llength $segment] [expr {$before / double($dbu)}] [expr {$after / double($dbu)}] \
          [expr {$first_before / double($dbu)}] [expr {$first_after / double($dbu)}]]
      }
    }
  }
  foreach line $report {
    puts $line
  }
  puts [format "delay chains: %d stages in %d chains, %.1f um to %.1f um from their drivers through their stages" \
    $stages [dict size $chains] [expr {$total_before / double($dbu)}] [expr {$total_after / double($dbu)}]]
}
