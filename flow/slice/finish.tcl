# clock tree
# LVT cells only, and clock wire estimated on M5, whose resistance is well
# under the platform's clock default.
set clock_wire_layer M5
# The tree's inner nets route on M4 to M6, and the leaf nets on every signal
# layer. Left to M2 to M6, the H-tree's arms read 29 ohm/um once extracted,
# the resistance of M2 and M3, and the latest register 366 ps (run route-12).
set clock_layers M4-M6
set leaf_cell BUFx8_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set trunk_cell BUFx16f_ASAP7_75t_L
set centre_cell BUFx24_ASAP7_75t_L
set macro_cell BUFx24_ASAP7_75t_L
set leaf_count 24
set leaf_span_um 20
set branch_count 8
set branch_span_um 40
set gate_cell ICGx8DC_ASAP7_75t_L
set small_gate_cell ICGx5_ASAP7_75t_L
set gate_min_share 8
set tap_count 8
set clock_trunk_width {M2:M6 *3}
set clock_trunk_spacing {M2:M6 *2}
set hold_margin 12
set setup_margin 10

# scan enable tree
# A leaf drives at most 40 scan enable pins (1.05 fF each) within 24 um,
# about 50 fF with its wire, where a BUFx8 gives about 85 ps at SS by its
# Liberty tables. Each level above takes a few of the one below, and the
# last is one buffer near the slice centre, so that no tree net runs over
# about 100 um. 120 ps on placement parasitics leaves room under Liberty's
# 320 ps for the routed wires.
set scan_enable_levels {{40 24} {16 60} {4 120} {8 200}}
set scan_enable_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set scan_enable_slew 120

# routing
# Slew margin of the repair on global-route parasitics, in percent. The
# worst extracted slew of run signoff-2 was 25% over the estimate's; in run
# signoff-6 a net of 48 loads in a 47 um column, driven from its far end,
# read 0.252 ns at SS on the estimate and 0.298 ns at SS and 0.323 ns at FF
# once extracted (limit 0.32 ns), so the margin leaves room for 40%.
set repair_slew_margin 40
set layer_adjustment 0.25
set route_iterations 64

# finishing
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
