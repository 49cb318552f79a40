# Leaf nets whose routed wire is too slow, split on the routed top.
#
# The tree stage gives each clock gate copy one leaf buffer for its
# registers and buffers registers beyond a reach on placement estimates
# (cts.tcl, far_registers.tcl). In the spine the router can still take a
# leaf net of 20 by 25 um round the crowded rows on M2 and M3: on route-26
# the ingress skid's u_icg_part5 leaf had 2.6 kOhm from its buffer to the
# farthest register, and its registers read up to 98.5 ps of clock-pin slew
# at TT against sign-off's 60 ps, with 14 ps at the buffer.
#
# Here the registers whose clock-pin slew on the extraction is over the
# bound are grouped by location, and each group gets a buffer of its own at
# its centre, below the leaf buffer. Fed from the leaf buffer's input
# instead, the new buffers loaded the gate copy, an ICGx1: on route-27's
# first ECO its output slew rose to 69 ps and its delay by about 15 ps, and
# sign-off's slack check read hold at -5.7 ps from in_tdata[106] into a
# register of that gate. The caller has the routed extraction read for every corner and placement estimates set for the nets
# that change; slew_bound is in ps, reach_um in um. Returns the number of
# new buffers. The grouping is that of buffer_far_registers
# (far_registers.tcl) with the slowest register as the seed; it is written
# again here because that file is an input of both levels' tree stages, and
# a change to it would rebuild both layouts from their trees.
proc split_slow_leaves {slew_bound reach_um buffer_cell} {
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $um}]
  set slow {}
  foreach pin [all_registers -clock_pins] {
    set cell [[sta::sta_to_db_pin $pin] getInst]
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 80 "no slew at [get_full_name $pin]"
    }
    if {$slew > $slew_bound} {
      dict lappend slow [get_full_name [get_nets -of_objects $pin]] [list $slew $pin]
    }
  }
  set added 0
  foreach net_name [lsort [dict keys $slow]] {
    set net [get_nets $net_name]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getFirstOutput] eq "NULL"} {
      utl::error FLW 81 "clock net $net_name has no driver"
    }
    set sinks {}
    foreach item [dict get $slow $net_name] {
      lassign $item slew pin
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend sinks [list $slew $x $y $pin]
    }
    # The slowest register seeds each group.
    set sinks [lsort -real -decreasing -index 0 $sinks]
    while {[llength $sinks] > 0} {
      lassign [lindex $sinks 0] worst seed_x seed_y
      set group {}
      set rest {}
      foreach sink $sinks {
        lassign $sink slew x y pin
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set location [list [expr {$sum_x / [llength $group] / $um}] [expr {$sum_y / [llength $group] / $um}]]
      # The ECO stage marks the tree dont-touch; the mark is lifted for the
      # insertion alone and given to the new net too.
      set touch [$db_net isDoNotTouch]
      $db_net setDoNotTouch 0
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins [lmap sink $group {lindex $sink 3}] \
        -location $location -buffer_name clkbuf_leaf_ -net_name clknet_leaf_
      set buffer [[[[sta::sta_to_db_pin [lindex $group 0 3]] getNet] getFirstOutput] getInst]
      set new_net [[$buffer findITerm Y] getNet]
      $new_net setSigType CLOCK
      $db_net setDoNotTouch $touch
      $new_net setDoNotTouch $touch
      puts [format "leaf %s: %d registers up to %.1f ps to %s at (%.1f %.1f)" $net_name \
        [llength $group] $worst [$buffer getName] {*}$location]
      incr added
    }
  }
  puts "leaf buffers for slow leaf wires: $added"
  return $added
}
