# trunk arrivals and net loads on the routed top's own extraction, at SS
# IN, SPEF and the flow's variables (FLOW_DIR, SETTINGS, FINISH_SETTINGS,
# SDC, SLICE_VIEWS, STAGE_LOG, REPORT_DIR) as for a stage of the top
source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(SETTINGS)
source $::env(FINISH_SETTINGS)
load_views slow
read_db $::env(IN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# arrivals
set pins {clock_root/Y clock_spine/Y clock_west_1/A clock_west_1/Y clock_east_1/A clock_east_1/Y clock_west/A clock_west/Y clock_east/A clock_east/Y}
foreach k {0 1 2 3} {
  lappend pins clock_column$k/A clock_column$k/Y clock_tap${k}_delay1/A
}
foreach k {0 1 2 3 4 5 6 7} {
  lappend pins u_slice$k/core_clk
}
foreach pin $pins {
  set found [get_pins $pin]
  puts [format "%-22s %7.1f ps, slew %5.1f ps" $pin \
    [get_property $found arrival_max_rise] [get_property $found slew_max_rise]]
}

# loads
foreach name {clock_west_net clock_east_net clock_column0_net clock_column1_net clock_column2_net clock_column3_net} {
  report_net -digits 2 $name
}

# positions
set block [ord::get_db_block]
foreach k {0 1 2 3} {
  foreach name [list clock_column$k clock_tap${k}_delay1 clock_gate_tap${k}_delay1] {
    lassign [[$block findInst $name] getLocation] x y
    puts [format "%-22s at (%.1f, %.1f)" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
