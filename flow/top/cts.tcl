source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(SETTINGS)
source $::env(FINISH_SETTINGS)
source $::env(FLOW_DIR)/common/far_registers.tcl
source $::env(FLOW_DIR)/top/chain_order.tcl
source $::env(FLOW_DIR)/top/clock_gates.tcl
source $::env(FLOW_DIR)/top/route_parasitics.tcl

load_views
read_db $::env(IN)
set_dont_use $dont_use
read_constraints $::env(SDC)
set_parasitic_estimates
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]

# slice insertion delay
# A view written from the routed slice gives the slice's shortest and
# longest clock-tree paths, timed without the port's driving cell. The
# shortest is a macro's, since the macros lead their registers by two
# stages by design, so the mean of the two no longer stands for the
# registers (route-13's view: 182.4 to 290.1 ps, mean 236.2 ps). The
# longest is the latest register without the driver's slew, and it stands
# for the mean register arrival behind a driver: route-13's registers read
# 258.7 to 314.0 ps at SS in its ECO stage's extraction, mean 286.4 ps,
# with the SDC's driving cell. The top's registers are balanced to it, and
# so stay no later than the slices' latest register.
if {$slice_insertion eq "view"} {
  set file [open $::env(SLICE_VIEWS)/${slice_master}_slow.lib r]
  set text [read $file]
  close $file
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 70 "the slow view of $slice_master has no $kind clock-tree path"
    }
    lappend paths $value
  }
  set slice_insertion [lindex $paths 1]
  puts [format "slice clock-tree paths at SS %.1f to %.1f ps" {*}$paths]
}
puts [format "slice insertion delay at SS %.1f ps" $slice_insertion]

proc place_buffer {name master x y input} {
  global block db dbu core_box
  set row_height 270
  set site_width 54
  set x [expr {[$core_box xMin] + round(($x * $dbu - [$core_box xMin]) / $site_width) * $site_width}]
  set y [expr {[$core_box yMin] + round(($y * $dbu - [$core_box yMin]) / $row_height) * $row_height}]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # The net must not share the buffer's name: the SPEF reader takes a node
  # such as clock_column3:135 for a pin of the buffer, and the trunk lost its
  # parasitics in the routed top's own timing (run route-9).
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Buffers from one node to the next, with repeaters on a span longer than
# one segment; the last buffer stands at the far node.
proc clock_span {name master input x0 y0 x1 y1} {
  global clock_segment trunk_nets inverted
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $clock_segment)))}]
  set net $input
  set parity $inverted([$input getName])
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
    set buffer [expr {$i == $count ? $name : "${name}_$i"}]
    set net [place_buffer $buffer $master $x $y $net]
    if {[string match *INV* $master]} {
      set parity [expr {!$parity}]
    }
    set inverted([$net getName]) $parity
    lappend trunk_nets $net
  }
  return $net
}

proc delay_stage {name iterm x y} {
  global clock_delay_buffer
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect [place_buffer $name $clock_delay_buffer $x $y $net]
}

# Arrivals are measured on a global route of the whole top. On placement
# estimates the tree read the slice pins about 30 ps and the registers
# about 46 ps earlier than on the global route after it (run route-19),
# whose estimate agrees with the extraction of a routed top (route-18).
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
proc update_arrivals {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  sta::worst_slack_scene [sta::find_scene slow] max
}

proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {1e12 * [$path arrival]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# trunk geometry
# The trunk enters at core_clk over the centre channel and runs down to the
# middle of the spine. Each half of the spine is fed at the middle of its
# two columns, and each column node sits on the axis of its two slice pins.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set centre_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$core_box yMax] / double($dbu) - 1.0}]

set slice_pins {}
set column_x {}
set pin_y {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    lappend slice_pins $iterm
    lappend column_x [expr {$x / double($dbu)}]
    lappend pin_y [expr {$y / double($dbu)}]
  }
}
set column_x [lsort -real -unique $column_x]
set pin_y [lsort -real $pin_y]
set spine_y [expr {([lindex $pin_y 0] + [lindex $pin_y end]) / 2.0}]
set spine_bottom [expr {[lindex $pin_y 0] * $dbu}]
set spine_top [expr {[lindex $pin_y end] * $dbu}]
set west {}
set east {}
foreach x $column_x {
  if {$x < $centre_x} {
    lappend west $x
  } else {
    lappend east $x
  }
}
puts [format "trunk from (%.3f, %.3f) to the spine at y %.3f; %d slice pins in %d columns" \
  $centre_x $root_y $spine_y [llength $slice_pins] [llength $column_x]]

# clock gates split by region (clock_gates.tcl)
puts "split [split_clock_gates $clock_gate_span $clock_gate_registers $clock_gate_leaf] clock gates"
detailed_placement

# sinks by column
# Ungated registers and clock gates in the spine hang on separate taps of
# their column, so that each tap can be delayed alone. Registers in the
# channels, mostly the register block, get a tap of their own off the spine
# node, which keeps the column trees out of the channels.
proc nearest_column {x} {
  global column_x
  set best 0
  for {set k 1} {$k < [llength $column_x]} {incr k} {
    if {abs([lindex $column_x $k] - $x) < abs([lindex $column_x $best] - $x)} {
      set best $k
    }
  }
  return $best
}

set column_pins [lrepeat [llength $column_x] {}]
set plain_pins [lrepeat [llength $column_x] {}]
set gate_pins [lrepeat [llength $column_x] {}]
set channel_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set k [nearest_column [expr {$x / double($dbu)}]]
  if {[[$inst getMaster] isBlock]} {
    lset column_pins $k [concat [lindex $column_pins $k] [list $iterm]]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lset gate_pins $k [concat [lindex $gate_pins $k] [list $iterm]]
  } elseif {$y < $spine_bottom || $y > $spine_top} {
    lappend channel_pins $iterm
  } else {
    lset plain_pins $k [concat [lindex $plain_pins $k] [list $iterm]]
  }
  $iterm disconnect
}

# trunk
# An inverting trunk must invert an even number of times to every column.
set trunk_nets [list $port_net]
set inverted([$port_net getName]) 0
set root_net [clock_span clock_root $clock_trunk_buffer $port_net $centre_x $root_y $centre_x $root_y]
set spine_net [clock_span clock_spine $clock_trunk_buffer $root_net $centre_x $root_y $centre_x $spine_y]

set taps {}
if {[llength $channel_pins] > 0} {
  set net [place_buffer clock_tap_channel $clock_root $centre_x [expr {$spine_y + 3.0}] $spine_net]
  foreach iterm $channel_pins {
    $iterm connect $net
  }
  lappend taps clock_tap_channel
}
foreach side {west east} {
  set columns [set $side]
  if {$columns eq ""} {
    continue
  }
  set quarter_x [mean $columns]
  set side_net [clock_span clock_$side $clock_trunk_buffer $spine_net $centre_x $spine_y $quarter_x $spine_y]
  foreach x $columns {
    set k [lsearch -exact -real $column_x $x]
    set column_net [clock_span clock_column$k $clock_trunk_buffer $side_net $quarter_x $spine_y $x $spine_y]
    if {$inverted([$column_net getName])} {
      utl::error FLW 71 "the trunk inverts the clock to column $k"
    }
    foreach iterm [lindex $column_pins $k] {
      $iterm connect $column_net
    }
    if {[llength [lindex $plain_pins $k]] > 0} {
      set net [place_buffer clock_tap$k $clock_root [expr {$x + 3.0}] $spine_y $column_net]
      foreach iterm [lindex $plain_pins $k] {
        $iterm connect $net
      }
      lappend taps clock_tap$k
    }
    if {[llength [lindex $gate_pins $k]] > 0} {
      set net [place_buffer clock_gate_tap$k $clock_root [expr {$x - 3.0}] $spine_y $column_net]
      foreach iterm [lindex $gate_pins $k] {
        $iterm connect $net
      }
      lappend taps clock_gate_tap$k
    }
  }
}
puts "channel registers: [llength $channel_pins]"
for {set k 0} {$k < [llength $column_x]} {incr k} {
  puts [format "column %d at x %.3f: %d slice pins, %d registers, %d clock gates" $k [lindex $column_x $k] \
    [llength [lindex $column_pins $k]] [llength [lindex $plain_pins $k]] [llength [lindex $gate_pins $k]]]
}

# trunk wires
create_ndr -name clock_trunk -spacing $clock_trunk_spacing
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# trees below the taps
# The nets behind the clock gates are left out, since each gate drives its
# registers through its own leaf buffer and the builder leaves an unlisted
# net as it is.
set tree_nets {}
foreach tap $taps {
  lappend tree_nets [[[[$block findInst $tap] findITerm Y] getNet] getName]
}
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock_buffers -root_buf $clock_root \
  -sink_clustering_enable -balance_levels

# timing with the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
update_arrivals

# far registers on long leaf nets
# The spine's gated skid nets left registers far from their leaf buffer
# (124.8 ps of clock-pin slew at TT, run signoff-3). The new buffers join
# the group of the leaf they come from, so the balancing below counts them.
# They are inserted on placement estimates: on the global route's, the
# resizer legalizes each new buffer at once, and the detailed placer then
# stopped on signal 8 in Opendp::pointOffMacro.
estimate_parasitics -placement
buffer_far_registers $far_register_reach $leaf_slew $leaf_buffer
update_arrivals

# register groups
# Each register belongs to the clock gate or the tap above it.
proc group_of {iterm} {
  global group_memo
  set net [$iterm getNet]
  set name [$net getName]
  if {[info exists group_memo($name)]} {
    return $group_memo($name)
  }
  set group ""
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # The builder may clone a tap (clone_1_clock_gate_tap0), which then
    # heads a group of its own. Its own buffers carry a tap's net name
    # (clkbuf_3_2__f_clock_tap2_net) and head none.
    if {[regexp {^(clone_[0-9]+_)?clock_(gate_)?tap(_channel|[0-9]+)$} [$inst getName]]} {
      set group [$inst getName]
    } elseif {[string match ICG* $master]} {
      set group gate:[$inst getName]
    } else {
      set group [group_of [$inst findITerm A]]
    }
  }
  set group_memo($name) $group
  return $group
}

proc measure_groups {} {
  global group_arrivals group_memo
  array unset group_arrivals
  array unset group_memo
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set group [group_of $iterm]
    if {$group ne ""} {
      lappend group_arrivals($group) [arrival $pin]
    }
  }
}

proc slice_arrivals {} {
  set values {}
  foreach pin [get_pins u_slice*/core_clk] {
    lappend values [arrival $pin]
  }
  return $values
}

proc report_latency {label} {
  global target group_arrivals
  set pins [slice_arrivals]
  puts [format "latency %s to the slice pins at SS: %.1f to %.1f ps, mean %.1f ps" $label \
    [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [mean $pins]]
  measure_groups
  set all_arrivals {}
  foreach group [lsort [array names group_arrivals]] {
    set values $group_arrivals($group)
    set all_arrivals [concat $all_arrivals $values]
    puts [format "  %-56s %5d registers %7.1f to %7.1f ps, mean %7.1f ps" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
  }
  puts [format "latency %s to the core_clk registers at SS: %.1f to %.1f ps, mean %.1f ps, target %.1f ps" $label \
    [tcl::mathfunc::min {*}$all_arrivals] [tcl::mathfunc::max {*}$all_arrivals] [mean $all_arrivals] $target]
}

set pin_arrivals [slice_arrivals]
set target [expr {[mean $pin_arrivals] + $slice_insertion}]
puts [format "slice pins at SS %.1f to %.1f ps; register target %.1f ps" \
  [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $target]
measure_groups

# delay stages
# Each tap is delayed until its own registers, or the latest gate group
# below it, reach the target. Gate groups that are still early then get
# stages at the gate's clock pin. Every pass measures again, since a stage's
# delay depends on its load.
proc tap_of {group} {
  global block
  if {[string match gate:* $group]} {
    return [group_of [[$block findInst [string range $group 5 end]] findITerm CLK]]
  }
  return $group
}

proc add_stages {name iterm count} {
  global dbu stage_count
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    dict incr stage_count $name
    set index [dict get $stage_count $name]
    delay_stage ${name}_delay$index $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }
}

# first stage at every gate
# A trim stage takes the gate's clock pin off the builder's leaf net, which
# speeds up the other gates on that leaf. Trimmed in passes alone, about 200
# gates of the first trial of run route-21 came out 35 to 45 ps early. Every
# gate gets its first stage before anything is measured, so that each later
# trim stands behind it and leaves the leaf's load as it is.
set stage_count {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    add_stages clock_trim[$inst getId] [$inst findITerm CLK] 1
  }
}
update_arrivals
measure_groups

# stage delay, measured on the first tap
set first [lindex $taps 0]
set before [arrival [get_pins $first/A]]
add_stages $first [[$block findInst $first] findITerm A] 1
update_arrivals
set stage_delay [expr {[arrival [get_pins $first/A]] - $before}]
puts [format "delay stage %.1f ps at SS" $stage_delay]

for {set pass 1} {$pass <= 3} {incr pass} {
  measure_groups
  array unset latest
  foreach group [array names group_arrivals] {
    set tap [tap_of $group]
    set value [mean $group_arrivals($group)]
    if {![info exists latest($tap)] || $value > $latest($tap)} {
      set latest($tap) $value
    }
  }
  set added 0
  foreach tap [lsort [array names latest]] {
    set count [expr {round(($target - $latest($tap)) / $stage_delay)}]
    if {$count > 0} {
      add_stages $tap [[$block findInst $tap] findITerm A] $count
      incr added $count
      puts [format "pass %d: %s at %.1f ps, %d delay stages" $pass $tap $latest($tap) $count]
    }
  }
  update_arrivals
  if {$added == 0} {
    break
  }
}

for {set pass 1} {$pass <= 3} {incr pass} {
  measure_groups
  set added 0
  foreach group [lsort [array names group_arrivals]] {
    if {![string match gate:* $group]} {
      continue
    }
    set count [expr {round(($target - [mean $group_arrivals($group)]) / $stage_delay)}]
    if {$count > 0} {
      set gate [$block findInst [string range $group 5 end]]
      add_stages clock_trim[$gate getId] [$gate findITerm CLK] $count
      incr added $count
      puts [format "pass %d: %s %d trim stages" $pass [$gate getName] $count]
    }
  }
  update_arrivals
  if {$added == 0} {
    break
  }
}

# scan chains on the built tree
order_top_chains $slice_master

# repair
# The repair reads the global route's parasitics for the nets it leaves
# alone and placement estimates for those it changes. On placement
# estimates alone the tree of route-19's variant E read hold at -111.2 ps
# at FF and setup at -49.7 ps at SS, where its global route read -30.9 and
# +10.8 ps.
update_arrivals
report_latency "before repair"
hold_route_parasitics
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supply_pins
check_constrained

# latency and skew
update_arrivals
report_latency "after repair"
report_clock_latency -scenes slow
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
puts [format "worst slack setup SS %.1f ps" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
puts [format "tns setup SS %.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]]
puts [format "worst slack hold FF %.1f ps" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
puts [format "tns hold FF %.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]}]]

write_db $::env(OUT)
