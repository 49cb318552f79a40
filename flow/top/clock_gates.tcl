# Clock gates split by region, for the top's clock-tree stage. Each skid
# buffer of the spine has two gates of 351 to 356 registers that span 150
# to 300 um of the spine. The builder's tree below one such gate read 610.6
# to 682.3 ps at SS on the global route of run route-19's variant E
# (g_column[1].u_drain's main gate), every register four buffers deep: the
# spread is in the wires of a tree that long, and the delay stages, which
# act on a whole gate, cannot take it out. A gate whose registers span more
# than max_span_um along x gets copies, each with the same clock, enable
# and test enable and with an equal share of the registers in x order,
# each standing at the centre of its registers, so that each copy gets a
# short tree and the delay stages act on each region alone. The gates are
# legalized by the caller.
proc split_clock_gates {max_span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height 270
  set site_width 54
  set split 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set sinks [lsort -integer -index 1 $sinks]
    set span [expr {([lindex $sinks end 1] - [lindex $sinks 0 1]) / double($dbu)}]
    set parts [expr {int(ceil($span / $max_span_um))}]
    if {$parts < 2} {
      continue
    }
    set count [llength $sinks]
    for {set part 0} {$part < $parts} {incr part} {
      set members [lrange $sinks [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
      if {$part == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master "[$inst getName]_part$part"]
        foreach pin {CLK ENA SE} {
          set net [[$inst findITerm $pin] getNet]
          if {$net ne "NULL"} {
            [$gate findITerm $pin] connect $net
          }
        }
        set net [odb::dbNet_create $block "[$gclk getName]_part$part"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach member $members {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $net
        }
      }
      set sum_x 0
      set sum_y 0
      foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}]
      set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
    }
    puts [format "clock gate %s: %d registers over %.1f um in %d parts" [$inst getName] $count $span $parts]
    incr split
  }
  return $split
}
