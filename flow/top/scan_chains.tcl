source $::env(FLOW_DIR)/top/open.tcl

load_top_views
read_db $::env(IN)

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 70 "no port $name"
  }
  return [$bterm getNet]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# slice columns from the placed slices
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {u_slice(\d)$} [$inst getName] -> index
    set slice($index) $inst
  }
}
set column_step [expr {[[$slice(2) getBBox] xMin] - [[$slice(0) getBBox] xMin]}]
set column_start [[$slice(0) getBBox] xMin]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# chain membership
# Chain 8 holds the reg_clk registers. Every core_clk register joins the
# chain of the slice whose quarter of the die it stands in, after that
# slice's own four chains.
set reg_clock [port_net reg_clk]
for {set chain 0} {$chain < 9} {incr chain} {
  set members($chain) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst findITerm CLK] getNet] eq $reg_clock} {
    set chain 8
  } else {
    set column [expr {max(0, min(3, int(($x - $column_start) / $column_step)))}]
    set chain [expr {2 * $column + ($y > $middle_y ? 0 : 1)}]
  }
  lappend members($chain) [list [expr {int($x / 5000)}] $y $inst]
}

# stitching
# Registers follow each other in 5 um strips, up and down in turn, from
# the strip farthest from the chain's scan_out pin to the nearest, and the
# last strip runs north towards the pin. A chain may not end on the first
# stage of a synchronizer, so such a register moves one place up.
set ties {}
for {set chain 0} {$chain < 9} {incr chain} {
  set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set strips {}
  foreach member $members($chain) {
    set strip [lindex $member 0]
    if {![info exists in_strip($strip)]} {
      set in_strip($strip) {}
      lappend strips [list $strip [expr {abs($strip * 5000 + 2500 - $pin_x)}]]
    }
    lappend in_strip($strip) $member
  }
  set strips [lsort -real -decreasing -index 1 $strips]
  set order {}
  set count [llength $strips]
  for {set k 0} {$k < $count} {incr k} {
    set strip [lindex $strips $k 0]
    if {($count - 1 - $k) % 2 == 0} {
      set direction -increasing
    } else {
      set direction -decreasing
    }
    set order [concat $order [lsort -real $direction -index 1 $in_strip($strip)]]
  }
  array unset in_strip
  if {[llength $order] > 1 && [string match *stage1* [[lindex $order end 2] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }
  if {$chain == 8} {
    set previous [port_net {scan_in[8]}]
  } else {
    set previous [output_net $slice($chain) {scan_out[3]}]
  }
  foreach member $order {
    set inst [lindex $member 2]
    set si [$inst findITerm SI]
    set tie_net [$si getNet]
    $si disconnect
    $si connect $previous
    lappend ties $tie_net
    set previous [output_net $inst QN]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set held [$out getNet]
  $out disconnect
  $out connect $previous
  lappend ties $held
  puts [format "chain %d: %d registers" $chain [llength $order]]
}

# ties and buffers left without a load
set removed 0
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        incr removed
      }
    }
    odb::dbNet_destroy $net
  }
}
puts "removed $removed tie and buffer cells"

write_db $::env(OUT)
