source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(SETTINGS)

load_views
read_db $::env(IN)
set_dont_use $dont_use
read_constraints $::env(SDC)
set_parasitic_estimates

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
check_macro_overlaps
check_supply_pins
check_constrained

write_db $::env(OUT)
