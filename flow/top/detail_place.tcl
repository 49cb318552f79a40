source $::env(FLOW_DIR)/top/open.tcl

load_top_views
read_db $::env(IN)
set_dont_use $dont_use
read_constraints $::env(TOP_SDC_PATH)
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
