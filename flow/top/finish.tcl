# clock tree
# LVT buffers only. The trunk buffers stand at the nodes of the trunk, and a
# span longer than the segment below gets repeaters.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
set clock_trunk_buffer BUFx24_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
# Trunk buffers every 110 um: with 220 um the global route read the slice
# pins 352 to 403 ps at SS, with 110 um 346 to 361 ps (run route-19).
set clock_segment 110.0
set clock_wire_layer M7
# Registers over this reach from their leaf buffer, on a leaf net whose
# clock-pin slew at SS on placement estimates is over the bound, get a
# leaf buffer of their own, as in the slice.
set leaf_buffer BUFx8_ASAP7_75t_L
set leaf_slew 50
set far_register_reach 30
# Clock gates are copied by region until no copy has more registers than
# this, or a spread of more than clock_gate_span um, and each copy drives
# its registers through one leaf buffer (clock_gates.tcl). BUFx16f drives
# 32 registers and their wire, about 45 fF, in about 35 ps with 45 ps of
# slew at SS.
set clock_gate_span 40.0
set clock_gate_registers 32
set clock_gate_leaf BUFx16f_ASAP7_75t_L
# Trunk wires on M6 and M7 only, the trunk's layers in the plan, at double
# spacing. On M2 to M7 (run route-6) the router's double-width M5 pieces met
# vias in shapes that are not rectangles, and 96 of the 102 violations left
# after eight passes were Rect Only on the trunk's nets. The trunk keeps the
# minimum width: the extraction gives route-18's three-times-wide trunk the
# resistance of a minimum-width wire (9.5 kOhm on clock_spine_net's 570 um),
# while the global-route estimate takes a third of it, so the slice pins
# read 252 to 262 ps at SS on the estimate and 327 to 403 ps extracted.
set clock_trunk_spacing {M6:M7 *2}
# Hold is repaired at the tree stage on placement estimates and again on
# the global route. A margin of 40 ps at the tree stage asked for over 9,782
# buffers at 12,929 endpoints and stopped at the buffer bound (RSZ-0060).
set hold_margin 12
set hold_buffer_percent 40
# The hold repair on the saved global route. On the extracted top the
# misses read 12 to 33 ps worse than on that estimate (experiment hold-1),
# and the routed top of route-9 missed by 30.3 ps on scan-in pins after a
# repair at 12 ps; the top's ECO swaps threshold flavours only. A margin of
# 25 ps (run route-16) found 8,814 endpoints under it, against a worst
# slack of -12.1 ps and -103 ps in all, and had added about 6,500 cells in
# 47 minutes when it was stopped. The margin stays at 12 ps, and the gap
# is to be closed at its cause and by an ECO that can add cells.
set route_hold_margin 12
# The rounds of route_hold.tcl end once a new session reads hold on the
# global route at least this slack, in ps, or after TOP_HOLD_ROUNDS
# (top.mk).
set route_hold_target 4
# Hold misses left after the threshold-voltage ECO get buffers to this
# margin, in ps, on the routed top's extraction (eco_hold.tcl).
set eco_buffer_hold_margin 4
set setup_margin 10

# slice insertion delay
# The top's registers are balanced to the slice pin arrival plus this delay
# at SS. Views of the routed slice carry their tree, and the delay is read
# from them unless SLICE_INSERTION gives the figure of the slice's own
# clock report. Views of the placed slice carry none, so 300 ps stands in
# until the slice is routed.
set slice_insertion 300
if {[info exists ::env(SLICE_INSERTION)]} {
  set slice_insertion $::env(SLICE_INSERTION)
} elseif {[info exists ::env(SLICE_TREE_BUILT)] && $::env(SLICE_TREE_BUILT) eq "1"} {
  set slice_insertion view
}

# Nets longer than this get repeaters after the tree. A slice pin has no
# slew limit in the slice's view, so without a bound the nets from the
# north scan ports down the channels to the slices' scan pins, about 200 um,
# kept one buffer at the port (726 ps of slew and 241 ps of wire at the pin,
# 60 to 100 ps short of setup in the flow's view). At 120 um (run route-5)
# the routed nets ran longer than placed, and the last span, from a
# repeater 120 um down the channel to the pin, again gave 662 ps of slew
# and 219 ps of wire; 60 um leaves room for that detour.
set max_wire_length 60

# Slew is repaired at global route to 40% under the limit, as in the slice:
# route-18 repaired to the limit and read 0.339 ns at FF on 52 data pins in
# sign-off (limit 0.32 ns).
set repair_slew_margin 40

# routing
# At 0.25 global route left one overflowed cell at the spine centre and
# asked for 0.22 (GRT-0704); with overflow left, every incremental reroute
# in the repair runs the congestion iterations, and hold repair on
# global-route parasitics had not ended after 95 minutes.
set layer_adjustment 0.20
set route_iterations 64

# finishing
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
