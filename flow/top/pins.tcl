source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(SETTINGS)

load_views
read_db $::env(IN)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu 1000

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# spine and channels from the placed slices
set spine_low 0
set spine_high [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  regexp {u_slice(\d)$} [$inst getName] -> index
  set slice_box($index) [$inst getBBox]
  if {$index % 2 == 0} {
    set spine_high [expr {min($spine_high, [$slice_box($index) yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$slice_box($index) yMax])}]
  }
}
set spine_low [expr {$spine_low / double($dbu)}]
set spine_high [expr {$spine_high / double($dbu)}]
foreach {name west east} {west 0 2 centre 2 4 east 4 6} {
  set channel_west($name) [expr {[$slice_box($west) xMax] / double($dbu) + $slice_halo}]
  set channel_east($name) [expr {[$slice_box($east) xMin] / double($dbu) - $slice_halo}]
}

# ingress west and drain east, both near the spine
set low [expr {$spine_low - $spine_pin_reach}]
set high [expr {$spine_high + $spine_pin_reach}]
set_io_pin_constraint -pin_names [port_names {in_*}] -region left:$low-$high
set_io_pin_constraint -pin_names [port_names {out_*}] -region right:$low-$high

# register port, clocks and resets on the north edge over the centre channel
# The clock pin is fixed at the middle of the channel, where its trunk runs
# down to the spine.
set die_top [expr {[$die yMax] / double($dbu)}]
set middle [expr {($channel_west(centre) + $channel_east(centre)) / 2}]
set middle [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer $pin_ver_layer -location [list $middle $die_top] \
  -pin_size {0.024 0.384} -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names {reg_* reg_clk core_rst_n scan_en scan_in?8? scan_out?8?}] \
  -region top:$channel_west(centre)-$channel_east(centre)

# scan chains 0 to 3 over the west channel and 4 to 7 over the east channel
# Each chain ends in the top registers of its own slice's quarter, so its
# scan_out pin stands at the channel beside that quarter.
set_io_pin_constraint -pin_names [port_names {scan_in?[0-3]? scan_out?[0-3]?}] \
  -region top:$channel_west(west)-$channel_east(west)
set_io_pin_constraint -pin_names [port_names {scan_in?[4-7]? scan_out?[4-7]?}] \
  -region top:$channel_west(east)-$channel_east(east)

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

# every signal pin placed on its own edge
set faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pin $name is not placed"
    incr faults
    continue
  }
  set box [$bterm getBBox]
  if {[string match in_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match out_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set ok [expr {[$box yMax] == [$die yMax]}]
  }
  if {!$ok} {
    puts "pin $name is not on its edge"
    incr faults
  }
}
if {$faults > 0} {
  utl::error FLW 40 "$faults pin placement fault(s)"
}

write_db $::env(OUT)
