source $::env(FLOW_DIR)/top/open.tcl

load_top_views
read_db $::env(IN)
set_dont_use $dont_use
read_constraints $::env(TOP_SDC_PATH)
set_parasitic_estimates
check_constrained

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

write_db $::env(OUT)
