source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/common/chains.tcl
source $::env(SETTINGS)

load_views
read_db $::env(IN)

set block [ord::get_db_block]
set die [$block getDieArea]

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
  lappend members($chain) [list $inst $x $y]
}

# stitching
# Each core chain enters at its scan_in pin, which drives its slice's
# scan_in[0] as in the RTL, and leaves the slice's scan_out[3] through the
# top registers of the slice's quarter towards its scan_out pin. With the
# top registers first (route-16 to route-18) the slices' scan_in[0] pins
# were rewired, and sign-off's rtl and equiv checks read them as changed
# macro inputs, since only ports can be declared as inserted. Chain 8 runs
# through the reg_clk registers alone. No chain may end on the first stage
# of a synchronizer, so such a register moves one place up.
set held {}
for {set chain 0} {$chain < 9} {incr chain} {
  if {$chain == 8} {
    set from [port_net "scan_in\[$chain\]"]
  } else {
    set from [output_net $slice($chain) {scan_out[3]}]
  }
  set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set order [strip_order $members($chain) $pin_x -increasing]
  if {[llength $order] > 1 && [string match *stage1* [[lindex $order end 0] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }
  lappend held {*}[stitch_chain $from $order "scan_out\[$chain\]"]
  puts [format "chain %d: %d registers" $chain [llength $order]]
}
puts "removed [remove_unloaded_drivers $held] tie and buffer cells"

write_db $::env(OUT)
