# Modes func and shift come from SIGNOFF_MODE. Without it the flow's view is
# read: func clocks with scan_en left free, so that the scan paths also get
# hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 943
}
set reg_period 10000

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable
# scan_en is held low in func and high in shift, so each mode times only
# its own path through the scan flops.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]
set_load 10 [get_ports out_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# ingress
if {$mode eq "shift"} {
  set ingress [expr {0.5 * $core_period}]
  set drain [expr {0.5 * $core_period}]
} else {
  set ingress 380
  set drain 420
}
set_input_delay {*}$core -max $ingress [get_ports -filter "direction == input" in_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" in_*]
set_output_delay {*}$core -max $ingress [get_ports in_tready]
set_output_delay {*}$core -min 0 [get_ports in_tready]

# drain
set_output_delay {*}$core -max $drain [get_ports -filter "direction == output" out_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" out_*]
set_input_delay {*}$core -max $drain [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]

# register port
set register 5000
set_input_delay {*}$reg -max $register [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg -max $register [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata*}]

# scan
# Chains 0 to 7 run on core_clk and chain 8 on reg_clk. scan_en is static in
# every mode and held there by case analysis. The flow leaves it free and
# gives its own paths ten cycles, so that its buffer tree is still built and
# no scan enable pin is left unconstrained.
# The scan_en assertion of the scan shift testbench fails on any clock edge
# within ten core periods of a scan_en change.
if {$mode eq "flow"} {
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
  # scan_en is timed on core_clk, so its paths into the reg_clk registers
  # are crossings that no mode has. They keep only their hold check.
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks reg_clk]
}
set scan_core [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $scan_core
set_input_delay {*}$core -min 0 $scan_core
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$reg -max [expr {0.5 * $reg_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg -max [expr {0.5 * $reg_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[8]}]

# resets
# Both resets are asserted asynchronously at the pins and released through
# a synchronizer in their own domain, so the pins have no clock. A pin
# reaches the clear pins of its synchronizer's two stages and, through the
# second stage's clear arc, the data input of one reset register of the same
# clock, which samples the assertion like a synchronizer stage. reg_rst_n
# also reaches reg_ack, which falls with it, and the one register that
# records reg_ack. The bound of one core_clk period keeps those captures
# within the cycle in which the pin falls, for the reset latencies that the
# interface gives, and is no timing check of the assertion itself. The pins
# have no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# register port crossing
# reg_clk and core_clk are asynchronous. The request and acknowledge cross
# through two-flop synchronizers, and address, write data and read data stay
# stable while their request crosses, so each crossing is bounded to one
# core_clk period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
