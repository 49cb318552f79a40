source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(SETTINGS)

load_views
read_db $::env(IN)
set_dont_use $dont_use
read_constraints $::env(SDC)
set_parasitic_estimates
check_constrained

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

write_db $::env(OUT)
