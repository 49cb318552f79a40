source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

load_views
read_db $::env(IN)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M7 straps are the slice's supply pins, which the top's M8 reaches
# through V7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
# M5 runs at 1.8 um and M6 at 2.7 um, narrowed to 0.16 um. At 5.4 um for
# both, the virus run's static drop reached 1.48% on VDD and 1.21% on VSS,
# in the logic of the channels between the macro columns, where each rail
# had one M2-to-M5 via stack a net in the channel. On the same placement
# and power these straps read 0.48% and 0.51% (grid experiment grid-1).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen spaces V6 cuts 34 nm apart where the rule wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macro grid
# The macros draw the most current, so M5 and M6 run at a finer pitch over
# them; the M5 straps land on the macros' M4 supply stripes.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUT)
