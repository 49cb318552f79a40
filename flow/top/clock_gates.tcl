# Clock gates split by region, for the top's clock-tree stage. Each skid
# buffer of the spine has two gates of 351 to 356 registers that span 150
# to 300 um of the spine. The builder's tree below one such gate read 610.6
# to 682.3 ps at SS on the global route of run route-19's variant E, every
# register four buffers deep, and the delay stages, which act on a whole
# gate, cannot take that spread out. Route-20 copied each gate by 60 um of
# x, but the builder's two levels below each copy put its clock pin 90 to
# 123 ps ahead of its registers, and that much was missing from every
# clock-gating check whose enable comes from a port or a slice (+3.0 ps at
# sign-off, run signoff-9).
#
# A gate is now copied until each copy has at most max_registers registers
# within max_span_um on either axis, and each copy drives its registers
# through one leaf buffer beside it. Cut by count along x alone, some copies
# of route-21's first trials held registers over 100 um apart across the
# spine, 50 to 80 ps apart in arrival. A strong gate with no buffer (ICGx8DC)
# asks 85 ps of setup on its enable, against 45 ps for ICGx1, which undid
# most of the gain. Each copy takes the gate's clock, enable and test
# enable, stands with its buffer at the centre of its registers, and is
# legalized by the caller.

# Sinks cut in two along the longer side of their spread, in shares of the
# number of parts that each half needs, until no group is over the count or
# the span. Each item is {iterm x y}.
proc sink_groups {sinks max_span_um max_registers dbu} {
  set axis 1
  set span 0
  foreach index {1 2} {
    set sinks [lsort -integer -index $index $sinks]
    set length [expr {([lindex $sinks end $index] - [lindex $sinks 0 $index]) / double($dbu)}]
    if {$length > $span} {
      set span $length
      set axis $index
    }
  }
  set count [llength $sinks]
  set parts [expr {max(int(ceil($span / $max_span_um)), int(ceil($count / double($max_registers))))}]
  if {$parts < 2} {
    return [list $sinks]
  }
  set sinks [lsort -integer -index $axis $sinks]
  set cut [expr {$count * ($parts / 2) / $parts}]
  return [concat [sink_groups [lrange $sinks 0 [expr {$cut - 1}]] $max_span_um $max_registers $dbu] \
    [sink_groups [lrange $sinks $cut end] $max_span_um $max_registers $dbu]]
}

proc split_clock_gates {max_span_um max_registers leaf_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height 270
  set site_width 54
  set leaf_master [[ord::get_db] findMaster $leaf_cell]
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
    set count [llength $sinks]
    set groups [sink_groups $sinks $max_span_um $max_registers $dbu]
    set parts [llength $groups]
    for {set part 0} {$part < $parts} {incr part} {
      set members [lindex $groups $part]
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

      # leaf buffer
      set output [$gate findITerm GCLK]
      set leaf_net [$output getNet]
      set leaf [odb::dbInst_create $block $leaf_master "[$gate getName]_leaf"]
      set net [odb::dbNet_create $block "[$leaf_net getName]_gate"]
      $net setSigType CLOCK
      $output disconnect
      $output connect $net
      [$leaf findITerm A] connect $net
      [$leaf findITerm Y] connect $leaf_net
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
    }
    if {$parts > 1} {
      puts [format "clock gate %s: %d registers in %d parts" [$inst getName] $count $parts]
      incr split
    }
  }
  return $split
}
